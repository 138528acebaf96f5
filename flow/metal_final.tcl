# Final views of the metal change: checks, netlist, parasitics and timing reports of the spliced
# layout

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir [file join $results_dir metal final]
file mkdir $stage_dir

# read design at both corners
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_lib_files $corner] {
    read_liberty -corner $corner $lib
  }
}
foreach lef $lef_files {
  read_lef $lef
}
read_def [file join $results_dir metal route $design.def]
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_extraction_rules_file $rcx_rules

set block [ord::get_db_block]
set kept [open [file join $results_dir metal edit dont_touch.txt]]
foreach line [split [read $kept] \n] {
  lassign $line kind name
  if {$kind eq "inst"} {
    [$block findInst $name] setDoNotTouch 1
  } elseif {$kind eq "net"} {
    [$block findNet $name] setDoNotTouch 1
  }
}
close $kept

# final checks
check_placement -verbose
detailed_route -check_only -output_drc [file join $stage_dir route_drc.rpt]
check_antennas -report_file [file join $stage_dir antenna.rpt]
check_power_grid -net VDD
check_power_grid -net VSS

# results
set physical_cells [concat $fill_cells $tap_master]
write_db [file join $stage_dir $design.odb]
write_verilog -remove_cells $physical_cells [file join $stage_dir $design.v]

# parasitics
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

# paths through the new logic
set new_nets [get_nets {u_csr.underrun_next u_csr.status_bit_3}]
foreach corner $corners {
  report_checks -path_delay max -corner $corner -through $new_nets -group_path_count 4 \
    > [file join $stage_dir metal_setup_$corner.rpt]
  report_checks -path_delay min -corner $corner -through $new_nets -group_path_count 4 \
    > [file join $stage_dir metal_hold_$corner.rpt]
}
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators
