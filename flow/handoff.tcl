# Hand-off views of the final block: a LEF abstract, or the Liberty model of one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir [file join $results_dir handoff]
file mkdir $stage_dir
set view $::env(HANDOFF_VIEW)

# abstract
if {$view eq "lef"} {
  read_db [file join $results_dir final $design.odb]
  write_abstract_lef -bloat_occupied_layers [file join $stage_dir $design.lef]
  exit
}

# timing model of one corner
# Each corner is written in a session of its own, because with several corners loaded the
# fast model takes the slow corner's clock-to-output. The SDC is read without its driving
# cells, which the model would otherwise count into every arc.
set corner $view
define_corners $corner
foreach lib [dict get $corner_lib_files $corner] {
  read_liberty -corner $corner $lib
}
read_db [file join $results_dir final $design.odb]
set ::clock_tree_built 1
set sdc_in [open $sdc_file]
set sdc_out [open [file join $stage_dir func_without_drivers.sdc] w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc [file join $stage_dir func_without_drivers.sdc]
read_spef -corner $corner [file join $results_dir final $design.$corner.spef]
write_timing_model -corner $corner -library_name ${design}_$corner [file join $stage_dir ${design}_$corner.lib]
