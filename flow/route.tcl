source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir [file join $results_dir route]
file mkdir $stage_dir

# read design at both corners
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_lib_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $results_dir cts $design.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_extraction_rules_file $rcx_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree stays as the clock stage left it.
set block [ord::get_db_block]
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

# lane pins out of hold repair
# With both corners in one session a generated clock's latency mixes them, which showed
# hold misses on the lane pins that the lane window report, one corner at a time, does not
# see. Repair then put a buffer into 95 of a lane's 133 paths and widened its skew, so the
# lane pins are left to that report.
set lane_pins [get_ports {lane_data[*] lane_ctl[*] lane_valid[*]}]
set_false_path -hold -to $lane_pins

# global route
global_route -verbose -congestion_report_file [file join $stage_dir congestion.rpt]

# repair on global routes
# Slew and load are repaired with scan_en free. Under its case analysis the timer gave
# the scan enable tree ideal edges, while sign-off read 326 ps on it against the kit's
# 320 ps limit at SS.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end \
    > [file join $stage_dir global_setup_$corner.rpt]
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end \
    > [file join $stage_dir global_hold_$corner.rpt]
}

# detailed route
detailed_route -output_drc [file join $stage_dir route_drc.rpt] -verbose 1
check_antennas -report_file [file join $stage_dir antenna.rpt]

# results
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
