# Scan chain stitching by location, sourced after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# chain settings, unless the flow's settings gave them
if {![info exists scan_chain_count]} {
  set scan_chain_count 16
}
if {![info exists scan_balance]} {
  set scan_balance 0.05
}
if {![info exists scan_chain_list]} {
  set scan_chain_list [file join build lenana_txf place scan_chains.txt]
}
set chain_count $scan_chain_count
set clock_ports {core_clk cfg_clk}
set reset_ports {core_rst_n cfg_rst_n}

# clock roots
# Walk back from a clock net to the clock ports behind it. A cell with a CLK
# pin (clock gate, flop) passes on only that pin; other cells pass on every
# input, so the test clock mux gives both clocks.
proc clock_roots {net clock_ports} {
  global roots_of
  if {[info exists roots_of($net)]} {
    return $roots_of($net)
  }
  set roots_of($net) {}
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
      lappend roots [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set clock_pin [$inst findITerm CLK]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {$clock_pin ne "NULL" && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend roots {*}[clock_roots [$input getNet] $clock_ports]
    }
  }
  set roots_of($net) [lsort -unique $roots]
  return $roots_of($net)
}

# reset synchronizer first stage
# Its D comes from a reset port, through buffers and inverters at most.
proc from_reset_port {net reset_ports} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $reset_ports [$bterm getName]] >= 0} {
        return 1
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return 0
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# scan flops and their domains
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  if {$edge eq "L"} {
    error "scan_stitch: falling-edge flop [$inst getName] needs its own chain order"
  }
  set roots [clock_roots [[$inst findITerm CLK] getNet] $clock_ports]
  if {$roots eq {}} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  set domain [join $roots +]
  set first_stage [from_reset_port [[$inst findITerm D] getNet] $reset_ports]
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $domain $first_stage]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: only $flop_count scan flops"
}

# synchronizer pairs
# A first stage may feed only its second stage, and in functional mode the
# next flop's SI is held off but a lockup latch or a scan_out port is not. So
# each first stage is stitched straight into its own second stage, found as
# the flop whose D its output reaches through buffers and inverters at most.
proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^SDF} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      set outputs [lsearch -all -inline -not [lmap term [$load getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] {}]
      if {[llength [$load getITerms]] <= 4 && [llength $outputs] == 1} {
        set next [[lindex $outputs 0] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

set partner_of [dict create]
foreach flop $flops {
  if {[lindex $flop 4]} {
    set second [second_stage [lindex $flop 0]]
    if {$second eq "NULL"} {
      error "scan_stitch: no second stage found for [[lindex $flop 0] getName]"
    }
    dict set partner_of [$second getName] [lindex $flop 0]
  }
}

# A second stage takes its first stage's place, so the two fall into one strip.
set flops [lmap flop $flops {
  set name [[lindex $flop 0] getName]
  if {[dict exists $partner_of $name]} {
    lassign [[dict get $partner_of $name] getLocation] x y
    lset flop 1 $x
    lset flop 2 $y
  }
  set flop
}]

# strips of equal count, west to east
set flops [lsort -integer -index 1 $flops]
set strips {}
set start 0
for {set c 0} {$c < $chain_count} {incr c} {
  set end [expr {($c + 1) * $flop_count / $chain_count}]
  lappend strips [lrange $flops $start [expr {$end - 1}]]
  set start $end
}

# scan ports, west to east
# The chain in the westmost strip takes the westmost scan_in pin. Unplaced
# pins keep their index order.
set chain_of_strip {}
set ports {}
for {set c 0} {$c < $chain_count} {incr c} {
  set bterm [$block findBTerm "scan_in\[$c\]"]
  set x $c
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set x [[$bpin getBBox] xMin]
    }
  }
  lappend ports [list $c $x]
}
foreach port [lsort -integer -index 1 $ports] {
  lappend chain_of_strip [lindex $port 0]
}

# path through one strip
# Up the west half from the south pins and down the east half, then one
# segment per clock domain in the order the path meets them.
proc strip_path {strip} {
  set xs [lsort -integer [lmap flop $strip {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $strip {
    if {[lindex $flop 1] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set path [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]

  set domains {}
  foreach flop $path {
    if {[lsearch -exact $domains [lindex $flop 3]] < 0} {
      lappend domains [lindex $flop 3]
    }
  }
  set segments {}
  foreach domain $domains {
    lappend segments [lsearch -all -inline -exact -index 3 $path $domain]
  }

  # each second stage right after its first stage
  global partner_of
  set ordered {}
  foreach segment $segments {
    set seconds {}
    foreach flop $segment {
      set name [[lindex $flop 0] getName]
      if {[dict exists $partner_of $name]} {
        dict set seconds [[dict get $partner_of $name] getName] $flop
      }
    }
    set new_segment {}
    foreach flop $segment {
      set name [[lindex $flop 0] getName]
      if {[dict exists $partner_of $name] && [dict exists $seconds [[dict get $partner_of $name] getName]]} {
        continue
      }
      lappend new_segment $flop
      if {[dict exists $seconds $name]} {
        lappend new_segment [dict get $seconds $name]
      }
    }
    lappend ordered $new_segment
  }
  set segments $ordered

  # A chain must not end on a reset synchronizer's first stage, so such a
  # flop moves back past the last ordinary one. A segment that holds nothing
  # else moves to the front of the chain instead.
  if {[llength $segments] > 1 && [llength [lindex $segments end]] == 1 && [lindex $segments end 0 4]} {
    set segments [linsert [lrange $segments 0 end-1] 0 [lindex $segments end]]
  }
  set last [lindex $segments end]
  set tail {}
  while {[llength $last] > 1 && [lindex $last end 4]} {
    lappend tail [lindex $last end]
    set last [lrange $last 0 end-1]
  }
  set last [linsert $last end-1 {*}$tail]
  lset segments end $last
  return $segments
}

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# stitch
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
file mkdir [file dirname $scan_chain_list]
set report [open $scan_chain_list w]
puts $report "chain\tposition\tinstance\tcell\tdomain\tx_um\ty_um"
set lengths {}

for {set s 0} {$s < $chain_count} {incr s} {
  set c [lindex $chain_of_strip $s]
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$c\]"]
    $scan_in connect $previous
  }
  set position 0
  set last_flop {}
  set segments [strip_path [lindex $strips $s]]

  foreach segment $segments {
    # lockup latch between domains
    # Both domains shift on core_clk, but the configuration side arrives
    # through the test clock mux. The latch, open while the launching clock
    # is low, holds the bit for half a cycle against that skew.
    if {$last_flop ne {}} {
      lassign $last_flop inst x y domain
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${c}_$position"]
      set latch_q [odb::dbNet_create $block "scan_lockup_${c}_${position}_q"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [net_of $inst CLK]
      [$latch findITerm Q] connect $latch_q
      place_at $latch $x $y
      puts $report [format "%d\t%d\t%s\t%s\t%s\t%.3f\t%.3f" $c $position [$latch getName] \
        [$lockup_master getName] lockup [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set previous $latch_q
    }

    foreach flop $segment {
      lassign $flop inst x y domain
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [net_of $inst QN]
      lassign [$inst getLocation] x y
      puts $report [format "%d\t%d\t%s\t%s\t%s\t%.3f\t%.3f" $c $position [$inst getName] \
        [[$inst getMaster] getName] $domain [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr position
      set last_flop $flop
    }
  }

  # scan_out
  # The RTL ties scan_out low. The tie cell goes and a buffer from the last
  # flop drives the port, so the port load stays off the functional net.
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  set out_net [$scan_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$c\]"]
    $scan_out connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^TIE(LO|HI)} [[$driver getMaster] getName]]} {
      error "scan_stitch: scan_out\[$c\] is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$c"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign $last_flop inst x y
  place_at $buffer $x $y

  lappend lengths $position
}
close $report

# balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan_stitch: %d flops in %d chains of %d to %d, %.2f%% apart" \
  $flop_count $chain_count $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
if {$longest > (1.0 + $scan_balance) * $shortest} {
  error "scan_stitch: chains differ by more than [expr {100 * $scan_balance}]%"
}
