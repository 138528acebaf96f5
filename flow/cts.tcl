source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir [file join $results_dir cts]
file mkdir $stage_dir

# read design at both corners
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_lib_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $results_dir place $design.odb]
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# Every switching input gets a buffer at its pin, so no port drives logic directly. The
# clock and case-analysis inputs are left out. Outputs already leave through a buffer or
# an inverter, except the readies and valids that the reset gates.
buffer_ports -inputs -buffer_cell $port_buffer
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![regexp {^(BUF|INV|TIE)} [[[$iterm getInst] getMaster] getName]]} {
      set box [$bterm getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      insert_buffer -buffer_cell $port_buffer -net [$net getName] -location $location \
        -buffer_name output_buf -net_name output
    }
  }
}

proc center_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $insts]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# Walks back from an output port through buffers to the register that drives it.
proc launch_register {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "no driver on $port_name"
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no register within reach of $port_name"
}

# SRAM clock gates off the tree
# Each SRAM clock pin is driven by a gate of its own. The tree builder would give the
# gates a tree of their own, clocked well before the registers, so their clock pins are
# hung on the register tree once it stands. The gates get a stronger master, because
# release 1.3's SRAM clock buffer was faster than the kit's smallest gate.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate NULL
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
      error "cts: [$inst getName]/$pin_name is not driven by a clock gate"
    }
    if {[llength [[$iterm getNet] getITerms]] != 2} {
      error "cts: the gate [$gate getName] drives more than [$inst getName]/$pin_name"
    }
    replace_cell [get_cells [$gate getName]] $macro_clock_gate_master
    set clock_iterm [$gate findITerm CLK]
    lappend macro_gates [list $gate $clock_iterm $iterm]
    $clock_iterm disconnect
  }
}
puts "cts: [llength $macro_gates] SRAM clock gates taken off core_clk"

# lane branches
# Each lane's launch registers and its clock inverter get one buffer of their own, at
# the centre of the lane strip, so that the lane clock and its data share every cell
# of the tree above it.
foreach lane {0 1 2 3} {
  set names [list "lane_valid\[$lane\]"]
  for {set bit [expr {128 * $lane}]} {$bit < 128 * $lane + 128} {incr bit} {
    lappend names "lane_data\[$bit\]"
  }
  for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
    lappend names "lane_ctl\[$bit\]"
  }
  # Timing-driven placement can buffer a pin behind its inverter. That buffer is taken
  # out, so that every bit leaves its launch register through one inverter.
  foreach name $names {
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set buffer [$driver getName]
      set count [llength [$block getInsts]]
      if {[llength [get_cells $buffer]] != 1} {
        error "cts: no single cell $buffer"
      }
      remove_buffers [get_cells $buffer]
      if {[llength [$block getInsts]] != $count - 1} {
        error "cts: removing $buffer took [expr {$count - [llength [$block getInsts]]}] cells"
      }
      puts "cts: placement buffer $buffer taken off $name"
      break
    }
  }
  set insts [lsort -unique [lmap name $names {launch_register $name}]]
  set inverter [$block findInst "u_lanes.g_lane\\\[$lane\\\].u_clock.u_inv"]
  if {$inverter eq "NULL"} {
    error "cts: no clock inverter for lane $lane"
  }
  lappend insts $inverter
  set lane_fixed {}
  set load_pins {}
  foreach inst $insts {
    set pin_name [expr {$inst eq $inverter ? "A" : "CLK"}]
    if {[[[$inst findITerm $pin_name] getNet] getName] ne "core_clk"} {
      error "cts: [$inst getName] is not on core_clk"
    }
    lappend load_pins [get_pins "[$inst getName]/$pin_name"]
  }
  # One master for every launch register and every pin driver of the lane, kept from
  # repair, so that its 133 paths stay alike. Repair had mixed three flavours into them
  # and spread the data over 54 ps at SS.
  foreach inst $insts {
    if {$inst ne $inverter} {
      replace_cell [get_cells [$inst getName]] $lane_register_master
    }
  }
  foreach name $names {
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      if {![string match INV* [[[$iterm getInst] getMaster] getName]]} {
        error "cts: $name is not driven by an inverter"
      }
      replace_cell [get_cells [[$iterm getInst] getName]] $lane_driver_master
      lappend lane_fixed [get_cells [[$iterm getInst] getName]]
    }
  }
  # The strip is split south to north into groups of about equal count, each with a
  # buffer at its centre. One buffer for all 134 pins gave 58.7 ps of clock slew at TT,
  # against the limit of 60 ps.
  set order [lsort -integer -index 0 [lmap inst $insts pin $load_pins {
    list [lindex [$inst getLocation] 1] $inst $pin
  }]]
  set group_size [expr {int(ceil([llength $order] / double($clock_lane_buffer_count)))}]
  set lane_buffers_here {}
  for {set group 0} {$group < $clock_lane_buffer_count} {incr group} {
    set members [lrange $order [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set lane_buffer [insert_buffer -buffer_cell $clock_lane_buffer -load_pins [lmap member $members {lindex $member 2}] \
      -location [center_of [lmap member $members {lindex $member 1}]] \
      -buffer_name lane${lane}_clock_buf -net_name lane${lane}_clock]
    lappend lane_buffers_here $lane_buffer
    puts "cts: lane $lane branch [get_full_name $lane_buffer] with [llength $members] sinks"
  }
  set_dont_touch [concat $lane_buffers_here $lane_fixed [lmap inst $insts {get_cells [$inst getName]}]]
}

# tree
# The lane buffers are leaf gates, so the builder keeps them and balances the lane
# registers behind them against the rest of the tree.
estimate_parasitics -placement
set lane_buffers [lmap cell [get_cells lane*_clock_buf*] {get_full_name $cell}]
set_cts_config -leaf_gates $lane_buffers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -distance_between_buffers $clock_buffer_distance \
  -apply_ndr none

# spare flops, on their leaves now, kept from repair like the other spares
set spare_flop_count 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr spare_flop_count
  }
}
puts "cts: $spare_flop_count spare flops kept"

# double width and spacing on the clock layers
create_ndr -name clock_double -width [list $clock_ndr_layers *2] -spacing [list $clock_ndr_layers *2]
assign_ndr -ndr clock_double -all_clocks

# Late arrivals at a pin, rise and fall, for one edge of a clock as report_arrival prints
# them, and the late rising arrival of a clock at a register or macro clock pin.
proc late_arrivals {pin clock edge scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 2 $pin
  }
  set edge_pattern [expr {$edge eq "^" ? "\\^" : $edge}]
  if {![regexp "\\($clock $edge_pattern\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival of $clock $edge at [get_full_name $pin]"
  }
  return [list $rise_late $fall_late]
}

proc clock_arrival {pin_name clock scene} {
  set late [lindex [late_arrivals [get_pins $pin_name] $clock ^ $scene] 0]
  if {![string is double -strict $late]} {
    error "no rising arrival of $clock at $pin_name"
  }
  return $late
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A clock gate has a CLK pin too, but it is reached well before the registers.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

# SRAM clock gates onto the register tree
# Each gate is fed from the input net of the free leaf buffer nearest its macro pin. The
# macro then runs ahead of the registers by about the leaf's delay less the gate's, and
# the gate's wire loads no net that registers hang from.
estimate_parasitics -placement
set leaf_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst findITerm Y] eq "NULL"} {
    continue
  }
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lappend leaf_buffers $inst
      break
    }
  }
}

# Only buffers straight from the core_clk port qualify, so no SRAM lands behind another gate.
proc on_free_core_clock {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set leaf_buffers [lmap buffer $leaf_buffers {
  expr {[$buffer getName] ni $lane_buffers && [on_free_core_clock [[$buffer findITerm A] getNet]] ? $buffer : [continue]}
}]

# Each gate first moves into the channel in front of its macro pin, so that its output
# wire stays short. The legalization at the end of this step finds it a site there.
set macro_leaves {}
foreach entry $macro_gates {
  lassign $entry gate clock_iterm macro_iterm
  lassign [$macro_iterm getAvgXY] found x y
  set macro_box [[$macro_iterm getInst] getBBox]
  set gate_width [[$gate getMaster] getWidth]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set gate_x [expr {[$macro_box xMin] - $gate_width - int($macro_gate_gap * $dbu)}]
  } else {
    set gate_x [expr {[$macro_box xMax] + int($macro_gate_gap * $dbu)}]
  }
  $gate setLocation $gate_x [expr {int($y)}]
  $gate setPlacementStatus PLACED
  set nearest {}
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $buffer]
    }
  }
  set leaf [lindex $nearest 1]
  $clock_iterm connect [[$leaf findITerm A] getNet]
  lappend macro_leaves [list $gate $leaf $macro_iterm]
}
estimate_parasitics -placement
foreach entry $macro_leaves {
  lassign $entry gate leaf macro_iterm
  set register_pin {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      set register_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      break
    }
  }
  set register_arrival [clock_arrival $register_pin core_clk SS]
  set pin_name "[[$macro_iterm getInst] getName]/[[$macro_iterm getMTerm] getName]"
  set lead [expr {$register_arrival - [clock_arrival $pin_name core_clk SS]}]
  # A macro that comes late moves one level up the tree, if that leaves it nearer the
  # window of 0 to macro_clock_lead ps early. The timer does not update the arrivals after
  # the move, so the new lead is the upper net's arrival plus the gate's delay as measured.
  if {$lead < 0} {
    set gate_input [get_pins "[$gate getName]/CLK"]
    set gate_delay [expr {[clock_arrival $pin_name core_clk SS] - [clock_arrival [get_full_name $gate_input] core_clk SS]}]
    set feed [get_nets -of_objects $gate_input]
    set upper_driver [get_cells -of_objects [get_pins -of_objects $feed -filter "direction == output"]]
    set upper_input [get_pins -of_objects $upper_driver -filter "direction == input"]
    set upper_net [get_nets -of_objects $upper_input]
    set upper_lead [expr {$register_arrival - [clock_arrival [get_full_name $upper_input] core_clk SS] - $gate_delay}]
    if {$upper_lead - $macro_clock_lead < -$lead} {
      disconnect_pin $feed $gate_input
      connect_pin $upper_net $gate_input
      puts [format "cts: %s moves one level up, from %.1f ps late to %.1f ps early at SS, as expected" $pin_name \
        [expr {-$lead}] $upper_lead]
      set lead $upper_lead
    }
  }
  puts [format "cts: %s %.1f ps ahead of its neighbour registers at SS, through %s" $pin_name $lead [$gate getName]]
  if {$lead < -$macro_clock_lag} {
    error "cts: $pin_name is [format %.1f [expr {-$lead}]] ps behind its neighbour registers at SS"
  }
}

# split feeds of the SRAM gates
# Where the nearest leaves of many SRAM gates share one input net, that net spans several
# macros, and its routed wire gave 68.6 ps of clock transition at the gates at TT, against the
# 38.5 ps that placement estimated. A level can bound the gates on one net. The loads of such a
# net are cut by height into groups of that many gates, each other load joining the group
# nearest in height, and every group but the driver's own gets a twin of the driver, on the
# same input net, at the group's centre. The loads then keep their level of the tree.
if {$macro_gate_feed_limit ne ""} {
  set feed_gates [dict create]
  foreach entry $macro_gates {
    set gate [lindex $entry 0]
    dict lappend feed_gates [[[$gate findITerm CLK] getNet] getName] $gate
  }
  set twin_count 0
  dict for {net_name gates} $feed_gates {
    if {[llength $gates] <= $macro_gate_feed_limit} {
      continue
    }
    set net [$block findNet $net_name]
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads [list [lindex [$iterm getAvgXY] 2] $iterm [expr {[$iterm getInst] in $gates}]]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "cts: $net_name feeds [llength $gates] SRAM gates and has no buffer as driver"
    }
    set loads [lsort -real -index 0 $loads]

    # groups of gates by height, the other loads to the nearest
    set groups {}
    set group {}
    set group_gates 0
    foreach load $loads {
      if {[lindex $load 2]} {
        if {$group_gates == $macro_gate_feed_limit} {
          lappend groups $group
          set group {}
          set group_gates 0
        }
        incr group_gates
      }
      lappend group $load
    }
    lappend groups $group
    set spans [lmap group $groups {
      set heights [lmap load $group {expr {[lindex $load 2] ? [lindex $load 0] : [continue]}}]
      list [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights]
    }]
    set members [lmap group $groups {list}]
    foreach group $groups {
      foreach load $group {
        set y [lindex $load 0]
        set best 0
        set best_distance {}
        for {set index 0} {$index < [llength $spans]} {incr index} {
          lassign [lindex $spans $index] low high
          set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
          if {$best_distance eq {} || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        lset members $best [concat [lindex $members $best] [list [lindex $load 1]]]
      }
    }

    # the driver keeps the group nearest its own height
    set driver_y [lindex [$driver getLocation] 1]
    set kept 0
    set kept_distance {}
    for {set index 0} {$index < [llength $spans]} {incr index} {
      lassign [lindex $spans $index] low high
      set distance [expr {$driver_y < $low ? $low - $driver_y : ($driver_y > $high ? $driver_y - $high : 0)}]
      if {$kept_distance eq {} || $distance < $kept_distance} {
        set kept $index
        set kept_distance $distance
      }
    }
    set input_net [[$driver findITerm A] getNet]
    for {set index 0} {$index < [llength $members]} {incr index} {
      if {$index == $kept} {
        continue
      }
      set twin_name "[$driver getName]_twin$index"
      set twin [odb::dbInst_create $block [$driver getMaster] $twin_name]
      set twin_net [odb::dbNet_create $block "${net_name}_twin$index"]
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect $input_net
      [$twin findITerm Y] connect $twin_net
      foreach iterm [lindex $members $index] {
        $iterm disconnect
        $iterm connect $twin_net
      }
      set location [center_of [lmap iterm [lindex $members $index] {$iterm getInst}]]
      $twin setLocation [expr {int([lindex $location 0] * $dbu)}] [expr {int([lindex $location 1] * $dbu)}]
      $twin setPlacementStatus PLACED
      incr twin_count
      puts [format "cts: %s takes %d loads of %s, %d of them SRAM gates, at %.1f %.1f" $twin_name \
        [llength [lindex $members $index]] $net_name \
        [llength [lmap iterm [lindex $members $index] {expr {[$iterm getInst] in $gates ? 1 : [continue]}}]] {*}$location]
    }
  }
  puts "cts: $twin_count twin drivers for the SRAM gates' feeds"
}

# cfg_clk delay
# The configuration tree is short, so delay buffers ahead of the test clock mux bring
# its registers to the mean arrival of core_clk's.
proc mean_register_arrival {clock scene} {
  set pins [all_registers -clock $clock -clock_pins]
  set arrivals {}
  set step [expr {max(1, [llength $pins] / 300)}]
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    if {![catch {clock_arrival [get_full_name [lindex $pins $index]] $clock $scene} arrival]} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "cts: no register of $clock is timed"
  }
  return [mean $arrivals]
}
set cfg_mux_input {}
foreach pin [get_pins -of_objects [get_nets cfg_clk] -filter "direction == input"] {
  set cfg_mux_input [get_full_name $pin]
}
set cfg_mux [$block findInst [file dirname $cfg_mux_input]]
set gap [expr {[mean_register_arrival core_clk SS] - [mean_register_arrival cfg_clk SS]}]
set delay_count 0
while {$gap > $cfg_clock_window / 2.0 && $delay_count < 12} {
  set delay_buffer [insert_buffer -buffer_cell $cfg_delay_buffer -load_pins [get_pins $cfg_mux_input] \
    -location [center_of [list $cfg_mux]] -buffer_name cfg_clock_delay -net_name cfg_clock_delayed]
  set_dont_touch $delay_buffer
  incr delay_count
  estimate_parasitics -placement
  set gap [expr {[mean_register_arrival core_clk SS] - [mean_register_arrival cfg_clk SS]}]
}
puts [format "cts: %d delay buffers on cfg_clk, its registers %.1f ps ahead of core_clk's at SS" $delay_count $gap]

# constraints with the tree
# The port budgets count from the mean clock arrival, which the SDC finds again once
# the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# timing repair
# Setup repair would otherwise resize and rebuffer the tree, which undid its balance
# behind the input clock gate.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [get_cells [[$iterm getInst] getName]]
    }
  }
}
set_dont_touch $clock_cells
puts "cts: [llength $clock_cells] cells of the clock network kept as they are"
repair_timing -setup
# The lane pins are left to the lane window report, as in the routing stage.
set_false_path -hold -to [get_ports {lane_data[*] lane_ctl[*] lane_valid[*]}]
repair_timing -hold -hold_margin $hold_margin

# lane clock delay
# A lane bit leaves through its flop and an inverter, while the lane clock passes one
# inverter. Buffers go between that inverter and the pin until the clock's rising edge,
# less half a period, meets the lane's mean data arrival at SS. This follows timing
# repair, which resizes the data side. The timer is asked for core_clk at the last cell
# before the pin, because a generated clock's latency mixes the corners in a session
# that holds both.
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
proc lane_gap {lane scene} {
  global half_period
  set block [ord::get_db_block]
  set arrivals {}
  foreach port [get_ports [list "lane_data\\\[*\\\]" "lane_ctl\\\[*\\\]" "lane_valid\\\[$lane\\\]"]] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]} $name -> bit
    if {([string match lane_data* $name] && $bit / 128 != $lane) || ([string match lane_ctl* $name] && $bit / 4 != $lane)} {
      continue
    }
    lappend arrivals {*}[lsearch -all -inline -not -exact [late_arrivals $port core_clk ^ $scene] ---]
  }
  set clock_net [[$block findBTerm "lane_fclk\[$lane\]"] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set clock_rise [lindex [late_arrivals [get_pins $driver] core_clk v $scene] 0]
  return [expr {[mean $arrivals] - ($clock_rise - $half_period)}]
}
foreach lane {0 1 2 3} {
  set gap [lane_gap $lane SS]
  set delay_count 0
  while {$gap > $lane_delay_step / 2.0 && $delay_count < 10} {
    set clock_net [[$block findBTerm "lane_fclk\[$lane\]"] getNet]
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [get_cells [[$iterm getInst] getName]]
      }
    }
    unset_dont_touch $driver
    set delay_buffer [insert_buffer -buffer_cell $lane_delay_buffer -net [$clock_net getName] \
      -buffer_name lane${lane}_clock_delay -net_name lane${lane}_clock_delayed]
    set_dont_touch [list $driver $delay_buffer]
    incr delay_count
    estimate_parasitics -placement
    set gap [lane_gap $lane SS]
  }
  puts [format "cts: lane %d clock behind %d delay buffers, data %.1f ps after it at SS and %.1f at FF" \
    $lane $delay_count $gap [lane_gap $lane FF]]
}

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end \
    > [file join $stage_dir setup_$corner.rpt]
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end \
    > [file join $stage_dir hold_$corner.rpt]
  report_clock_latency -corner $corner
}
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
puts [format "cts: %d cells, %d SLVT (%.1f%%)" $cell_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]

# results
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
