source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir [file join $results_dir eco]
file mkdir $stage_dir

# pass
# The stage repairs the functional mode on the routed block, then scan shift on the result, where
# core_clk clocks the configuration domain through the test clock mux and its inputs meet hold
# on other clock paths. Each mode then gets a pass at FF alone, and the functional mode is judged
# once more at both corners without a repair. ECO_MODE names the pass's mode, ECO_CORNERS its
# corners, ECO_INPUT the database it starts from, and ECO_JUDGE_ONLY=1 leaves the repair out.
set mode func
if {[info exists ::env(ECO_MODE)]} {
  set mode $::env(ECO_MODE)
}
if {[info exists ::env(ECO_CORNERS)]} {
  set corners $::env(ECO_CORNERS)
}
set input [file join $results_dir route $design.odb]
if {[info exists ::env(ECO_INPUT)]} {
  set input $::env(ECO_INPUT)
}
set judge_only [expr {[info exists ::env(ECO_JUDGE_ONLY)] && $::env(ECO_JUDGE_ONLY)}]
set label [expr {$mode eq "func" ? "" : "$mode "}]
if {[llength $corners] == 1} {
  append label "$corners alone "
}
# file names of the pass: none for the first, else its mode and lone corner
set tag [join [lmap word [list $mode {*}[expr {[llength $corners] == 1 ? $corners : {}}]] {string tolower $word}] _]
set tag [expr {$tag eq "func" ? "" : "${tag}_"}]
if {$mode ne "func"} {
  set sdc_file [file join [file dirname $sdc_file] $mode.sdc]
}

# read design
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_lib_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $input
set ::clock_tree_built 1
# Port budgets count from the register nearest the mean clock arrival. With both corners loaded
# that register is chosen for the two together and before extraction, and sign-off, which loads
# one corner a session after its parasitics, took one that read the FEC input hold 5 ps lower
# at 800 ps. A pass with one corner therefore reads the constraints after extraction, as sign-off does.
set constraints_late [expr {[llength $corners] == 1}]
if {!$constraints_late} {
  read_sdc $sdc_file
}
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Extracts the routed block and reads the result back for each corner, as sign-off does.
proc extract {name} {
  global rcx_rules corners stage_dir design tag
  set name [string map {_ .} $tag]$name
  extract_parasitics -ext_model_file $rcx_rules
  foreach corner $corners {
    write_spef [file join $stage_dir $design.$name.$corner.spef]
  }
  foreach corner $corners {
    read_spef -corner $corner [file join $stage_dir $design.$name.$corner.spef]
  }
}

# endpoint groups
set sram_cells [get_cells -filter "ref_name =~ fake*"]
set sram_clock_pins [get_pins -of_objects $sram_cells -filter "is_clock"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input && !is_clock"]
set sram_names [lmap cell $sram_cells {get_full_name $cell}]
set register_inputs {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[string range $name 0 [string last / $name]-1] ni $sram_names} {
    lappend register_inputs $pin
  }
}
set lane_pins [get_ports {lane_data[*] lane_ctl[*] lane_valid[*]}]
set lane_names [lmap port $lane_pins {get_full_name $port}]
set other_outputs [lmap port [all_outputs] {
  expr {[get_full_name $port] ni $lane_names && ![string match lane_fclk* [get_full_name $port]] ? $port : [continue]}
}]

# Worst slack over a set of endpoints at one corner, Inf when none is timed.
proc worst_slack {pins corner min_max} {
  set worst Inf
  if {![llength $pins]} {
    error "eco: an empty group of endpoints"
  }
  foreach end [find_timing_paths -to $pins -path_delay $min_max -corner $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      error "eco: no slack on a path to [get_full_name [get_property $end endpoint]]"
    }
    set worst [expr {min($worst, $slack)}]
  }
  if {$worst == Inf} {
    error "eco: no timed path to [get_full_name [lindex $pins 0]] and the rest of its group"
  }
  return $worst
}

proc worst_setup {corner} {
  set worst Inf
  foreach end [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      error "eco: no setup slack on a path to [get_full_name [get_property $end endpoint]]"
    }
    set worst [expr {min($worst, $slack)}]
  }
  if {$worst == Inf} {
    error "eco: no setup path timed at $corner"
  }
  return $worst
}

# Slew, capacitance and fanout violations as the timer counts them, over both corners.
# They are counted with scan_en free, so that its buffer tree is seen too.
proc limit_violations {} {
  global mode
  unset_case_analysis [get_ports scan_en]
  set counts {}
  foreach limit {slew capacitance fanout} {
    set count [sta::max_${limit}_violation_count]
    if {![string is integer -strict $count] || $count < 0} {
      error "eco: no $limit violation count from the timer"
    }
    dict set counts $limit $count
  }
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
  return $counts
}

# Setup, hold by endpoint group and limit violations of the extracted block.
proc report_figures {label} {
  global corners sram_inputs register_inputs other_outputs
  set figures {}
  foreach corner $corners {
    dict set figures $corner setup [worst_setup $corner]
    dict set figures $corner sram [worst_slack $sram_inputs $corner min]
    dict set figures $corner register [worst_slack $register_inputs $corner min]
    dict set figures $corner ports [worst_slack $other_outputs $corner min]
    puts [format "eco %s %s: setup %.1f ps, hold at SRAM inputs %.1f ps, at registers %.1f ps, at output ports %.1f ps" \
      $label $corner [dict get $figures $corner setup] [dict get $figures $corner sram] \
      [dict get $figures $corner register] [dict get $figures $corner ports]]
  }
  set counts [limit_violations]
  dict set figures limits [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "eco %s: %d slew, %d capacitance and %d fanout violations" $label {*}[dict values $counts]]
  return $figures
}

# Names what falls short of the margins, empty when nothing does.
proc misses {figures} {
  global corners sram_hold_margin hold_margin
  set found {}
  foreach corner $corners {
    if {[dict get $figures $corner setup] < 0} {
      lappend found "setup at $corner"
    }
    if {[dict get $figures $corner sram] < $sram_hold_margin} {
      lappend found "SRAM input hold at $corner"
    }
    foreach group {register ports} {
      if {[dict get $figures $corner $group] < $hold_margin} {
        lappend found "$group hold at $corner"
      }
    }
  }
  if {[dict get $figures limits] > 0} {
    lappend found "slew, capacitance or fanout"
  }
  return $found
}

# the block as it stands
extract before
if {$constraints_late} {
  read_sdc $sdc_file
}
set before [report_figures ${label}before]
if {$judge_only} {
  set failed [misses $before]
  if {[llength $failed]} {
    error "eco: ${label}short of [join $failed {, }]"
  }
  puts "eco ${label}judged: every margin met"
  exit
}
if {$tag ne "" && ![llength [misses $before]]} {
  puts "eco ${label}pass: every margin met, nothing repaired"
  exit
}

# cells kept as they are
# The clock tree, the lane launch registers and the lane pin drivers stay, so the
# tree's balance and the lane window do not move.
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend kept [[$iterm getInst] getName]
    }
  }
}
foreach port $lane_pins {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    lappend kept [$driver getName]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        foreach source [[$input getNet] getITerms] {
          if {[$source isOutputSignal] && [[$source getInst] findITerm CLK] ne "NULL"} {
            lappend kept [[$source getInst] getName]
          }
        }
      }
    }
  }
}
set kept [lsort -unique $kept]
set_dont_touch [get_cells $kept]
puts "eco: [llength $kept] clock, lane register and lane driver cells kept"

# The lane pins are left to the lane window report, as in the routing stage.
set_false_path -hold -to $lane_pins

# SRAM input margin
# The uncertainty on the SRAM clock pins replaces the clock's for paths that end there,
# so a repair to the register margin leaves the SRAM inputs the extra they need.
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $sram_hold_margin - $hold_margin}] $sram_clock_pins

# repair
# The repair itself is the router's own: it repairs on the extracted block, routes the
# changes, extracts again and keeps a round only if it gains.
set hold_aim [expr {$hold_margin + $eco_hold_extra}]
set cells_before [llength [$block getInsts]]
set drc_report [file join $stage_dir ${tag}route_drc.rpt]
file delete $drc_report
if {![info exists ::env(ECO_REPAIR_HOOK)]} {
  error "eco: ECO_REPAIR_HOOK names no repair script"
}
source $::env(ECO_REPAIR_HOOK)
puts "[string trim "eco $label"]: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# checks
# The SRAM clock pins go back to the clock's uncertainty, so the margins are judged
# against the constraints as sign-off reads them.
unset_clock_uncertainty -hold $sram_clock_pins
extract after
set after [report_figures ${label}after]
set failed [misses $after]
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  error "eco: no marker report from the router"
}
if {[file size $drc_report] > 0} {
  lappend failed "router markers in $drc_report"
}
if {[llength $failed]} {
  error "eco: ${label}short of [join $failed {, }]"
}
check_antennas -report_file [file join $stage_dir ${tag}antenna.rpt]

# results
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
