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
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
global_placement -timing_driven -density $place_density

# scan chains
source [file join $flow_dir scan_stitch.tcl]

# spare cells
source [file join $flow_dir spares.tcl]

# electrical repair
estimate_parasitics -placement
repair_design

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
foreach name $spare_fixed_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

# supplies of the cells added since the power grid
global_connect

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end > [file join $stage_dir setup.rpt]
report_checks -path_delay max -fields {slew capacitance fanout} > [file join $stage_dir worst_path.rpt]
global_route -verbose -allow_congestion -congestion_report_file [file join $stage_dir congestion.rpt]
write_guides [file join $stage_dir $design.guide]

# results
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
write_verilog [file join $stage_dir $design.v]

# checks
check_power_grid -net VDD
check_power_grid -net VSS
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]
    }
  }
}
if {[llength $floating]} {
  error "place: [llength $floating] supply pins unconnected, such as [lindex $floating 0]"
}

# unconstrained endpoints
# check_setup also lists the forwarded clock ports and the reset synchronizer inputs that
# only a set_max_delay bounds, so each listed endpoint is traced again and only those with
# no timed path fail the stage.
set clock_sources {}
foreach clock [all_clocks] {
  lappend clock_sources {*}[get_full_name [get_property $clock sources]]
}
set setup_report [file join $stage_dir check_setup.rpt]
check_setup -unconstrained_endpoints -verbose > $setup_report
set report_file [open $setup_report]
set unconstrained {}
foreach line [split [read $report_file] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name] || $name in $clock_sources} {
    continue
  }
  set endpoint [concat [get_pins -quiet $name] [get_ports -quiet $name]]
  with_output_to_variable path_text {
    report_checks -to $endpoint -format end
  }
  if {![regexp {\((MET|VIOLATED)\)} $path_text]} {
    lappend unconstrained $name
  }
}
close $report_file
if {[llength $unconstrained]} {
  error "place: [llength $unconstrained] unconstrained endpoints: [join [lrange $unconstrained 0 9] {, }]"
}
