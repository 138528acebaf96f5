# Hand-off views of the final block: a LEF abstract, or the Liberty model of one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir [file join $results_dir handoff]
file mkdir $stage_dir
set view $::env(HANDOFF_VIEW)
# Views are named after the grade's level, and hold the block under its own name.
set level $design
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
}

# abstract
if {$view eq "lef"} {
  read_db [file join $results_dir final $design.odb]
  set lef_file [file join $stage_dir $level.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file

  # PLL keep-out
  # The abstract leaves out the floorplan's routing blockages, so the keep-out is added to its OBS on
  # M1 to M6, with the placement blockage's box from the layout.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "handoff: [llength $blockages] placement blockages, expected the PLL keep-out alone"
  }
  set box [[lindex $blockages 0] getBBox]
  set die [$block getDieArea]
  set keepout [lmap value [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]] {format %.3f [expr {double($value) / $dbu}]}]
  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  set obstruction ""
  foreach layer {M1 M2 M3 M4 M5 M6} {
    append obstruction "    LAYER $layer ;\n     RECT  $keepout ;\n"
  }
  set at [string first "  OBS\n" $text]
  if {$at < 0} {
    set at [string first "END $design" $text]
    set obstruction "  OBS\n${obstruction}  END\n"
  } else {
    incr at [string length "  OBS\n"]
  }
  set text "[string range $text 0 [expr {$at - 1}]]$obstruction[string range $text $at end]"

  # M8 and M9 hold nothing but the supply straps, which are pins, so their whole-die
  # obstruction is taken out and the chip may route between the straps.
  set count [regsub -all {\n    LAYER (M8|M9) ;\n     RECT  [^;\n]* ;} $text "" text]
  if {$count != 2} {
    error "handoff: expected one obstruction on each of M8 and M9, found $count"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel $text
  close $channel
  puts "handoff: PLL keep-out $keepout added to the abstract on M1 to M6, M8 and M9 left open but for the supply pins"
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
set work_dir [file join $results_dir handoff_work]
file mkdir $work_dir
set sdc_out [open [file join $work_dir func_without_drivers.sdc] w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc [file join $work_dir func_without_drivers.sdc]
read_spef -corner $corner [file join $results_dir final $design.$corner.spef]
write_timing_model -corner $corner -library_name ${level}_$corner [file join $stage_dir ${level}_$corner.lib]
