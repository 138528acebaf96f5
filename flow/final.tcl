source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir [file join $results_dir final]
file mkdir $stage_dir

# read design at both corners
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_lib_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $results_dir eco $design.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_extraction_rules_file $rcx_rules

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# final checks
detailed_route -check_only -output_drc [file join $stage_dir route_drc.rpt]
check_antennas -report_file [file join $stage_dir antenna.rpt]
check_power_grid -net VDD
check_power_grid -net VSS

# results
# The database and DEF are written ahead of extraction, which drops the router's patches.
set physical_cells [concat $fill_cells $tap_master]
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
write_verilog -remove_cells $physical_cells [file join $stage_dir $design.v]

# parasitics
# The kit has one set of extraction rules, so the SS and FF files hold the same values.
extract_parasitics -ext_model_file $rcx_rules
foreach corner $corners {
  write_spef [file join $stage_dir $design.$corner.spef]
}
foreach corner $corners {
  read_spef -corner $corner [file join $stage_dir $design.$corner.spef]
}

# reports
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end \
    > [file join $stage_dir setup_$corner.rpt]
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end \
    > [file join $stage_dir hold_$corner.rpt]
  report_checks -path_delay max -corner $corner -fields {slew capacitance fanout} \
    > [file join $stage_dir worst_setup_$corner.rpt]
  report_checks -path_delay min -corner $corner -fields {slew capacitance fanout} \
    > [file join $stage_dir worst_hold_$corner.rpt]
}
# Limits are checked with scan_en free, so that its buffer tree is seen too.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators
