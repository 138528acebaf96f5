# gatesyn script for the flat block, run through tools/tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count 4

# libraries
# The first library sets the time unit, so the list starts with the standard
# cells and ends with the macros, whose Liberty is in ns.
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty $lib
}

# barred cells
# The flow's own bars, plus every flop without a scan twin (DFFHQx4, the
# set/reset flop) and the latches. Scan flops enter after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# sources
# The design description's defines come as NAME=VALUE words; the released grades have none.
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
set file_list [open $::env(SYNTH_FILES)]
read_rtl -top $top {*}$defines {*}[read $file_list]
close $file_list

# registers as written
# Every register keeps its name and polarity, even where it is constant or
# equal to another, so that the netlist pairs with the RTL register by
# register in the sign-off's RTL comparison.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their names but not their borders. Logic is still optimised
# across them, and every cell of the flat netlist starts with its unit's path.
set_keep_hierarchy -all -across

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# instantiated kit cells
# Clock gates, the test clock mux and the lane clock inverters stay as
# written, an always-enabled gate too. So do the revision field's tie cells,
# one a bit, whose nets a metal-only change moves.
set_dont_touch [get_cells -hierarchical -filter \
  {ref_name == txf_clock_gate || ref_name == txf_clock_mux || ref_name == txf_lane_clock || ref_name == txf_tie}]

synthesize -stages $out/stages

# results
report_results
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_cell_usage -flat > $out/cell_usage.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v

# cells by unit
# A unit is the first level of an instance path. Cells of the top itself,
# such as tie cells, count under lenana_txf.
set cells [dict create]
set flops [dict create]
set netlist [open $out/$top.v]
foreach line [split [read $netlist] \n] {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} {
    continue
  }
  set unit $top
  if {[string first . $name] > 0} {
    set unit [regsub {\[[0-9]+\]$} [lindex [split $name .] 0] {}]
  }
  dict incr cells $unit
  dict incr flops $unit [regexp {^DFF} $cell]
}
close $netlist

set report [open $out/cells_by_unit.txt w]
puts $report [format "%-24s %8s %8s" unit cells flops]
set total_cells 0
set total_flops 0
foreach unit [lsort [dict keys $cells]] {
  puts $report [format "%-24s %8d %8d" $unit [dict get $cells $unit] [dict get $flops $unit]]
  incr total_cells [dict get $cells $unit]
  incr total_flops [dict get $flops $unit]
}
puts $report [format "%-24s %8d %8d" total $total_cells $total_flops]
close $report
