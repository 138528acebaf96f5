source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir [file join $results_dir place]
file mkdir $stage_dir

# read design
foreach lib $lib_files {
  read_liberty $lib
}
read_db [file join $results_dir pdn $design.odb]
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
global_placement -timing_driven -density $place_density

# scan chains
source [file join $flow_dir scan_stitch.tcl]

# electrical repair
estimate_parasitics -placement
repair_design

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > [file join $stage_dir setup.rpt]
report_checks -path_delay max -fields {slew capacitance fanout} > [file join $stage_dir worst_path.rpt]
global_route -verbose -allow_congestion -congestion_report_file [file join $stage_dir congestion.rpt]

# results
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
write_verilog [file join $stage_dir $design.v]

# checks
check_power_grid -net VDD
check_power_grid -net VSS
set setup_report [file join $stage_dir check_setup.rpt]
check_setup -unconstrained_endpoints -verbose > $setup_report
set report_file [open $setup_report]
set setup_text [read $report_file]
close $report_file
if {[regexp {(\d+) unconstrained endpoints} $setup_text -> count]} {
  error "place: $count unconstrained endpoints, listed in $setup_report"
}
