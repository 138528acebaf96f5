# A hand-off SDC read on its own must time the final block as the working constraints do

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
# The grade's build folder, exported by make
set build_dir $project/build/lenana_txf
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir [file normalize $::env(BUILD_DIR)]
}
source [file join [file dirname $script] timing_views.tcl]

# inputs
# CHECK_FIGURES holds the working constraints' slacks, written by scripts/handoff_sdc.tcl at the same corner.
set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set figures $::env(CHECK_FIGURES)
set report $::env(CHECK_REPORT)
set tolerance 0.5
set def $build_dir/final/lenana_txf.def
set spef $build_dir/final/lenana_txf.$corner.spef
set label "handoff sdc [file tail $sdc]"
foreach path [list $sdc $figures $def $spef] {
    if {![file exists $path]} {
        puts "$label: FAIL, missing input $path"
        exit 1
    }
}

# stand-alone
# The file may hold SDC commands with literal values and object lists only. The session has the sign-off
# installation neither on its path nor loaded.
set allowed_commands {current_design create_clock create_generated_clock set_propagated_clock set_case_analysis
    set_clock_uncertainty set_timing_derate set_driving_cell set_load set_input_delay set_output_delay
    set_max_delay set_false_path}
set allowed_objects {get_ports get_pins get_clocks get_lib_cells all_inputs all_outputs all_clocks}
set problems {}
foreach directory [split $::env(PATH) :] {
    if {[string match /opt/signoff* $directory]} {
        lappend problems "the path holds $directory"
    }
}
set channel [open $sdc]
set command ""
foreach line [split [read $channel] \n] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
        continue
    }
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    regexp {^\s*(\S+)} $command -> name
    if {$name ni $allowed_commands} {
        lappend problems "command $name"
    }
    if {[string first "\$" $command] >= 0} {
        lappend problems "a variable in: [string trim $command]"
    }
    foreach {match object} [regexp -all -inline {\[([A-Za-z_]\w*)} $command] {
        if {$object ni $allowed_objects} {
            lappend problems "\[$object in: [string trim $command]"
        }
    }
    set command ""
}
close $channel
if {[string trim $command] ne ""} {
    lappend problems "an unfinished command at the end"
}
if {[llength $problems]} {
    puts "$label: FAIL, not plain SDC: [lindex $problems 0] ([llength $problems] findings)"
    exit 1
}

# timing
read_block_views $def $spef $corner
read_sdc $sdc
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    puts "$label: FAIL, the session has the sign-off helper loaded"
    exit 1
}
set measured {}
foreach line [group_slacks] {
    lassign $line - group side value
    dict set measured $group,$side $value
}

# comparison
set channel [open $figures]
set expected [split [string trim [read $channel]] \n]
close $channel
set failed 0
set rows {}
lappend rows [format "%-8s %-6s %12s %12s %8s" group check working hand-off diff]
foreach line $expected {
    if {![regexp {^slack (\S+) (setup|hold) (\S+)$} $line -> group side working]
            || !($working eq "none" || [string is double -strict $working])} {
        lappend rows "unparsed working figure: $line FAIL"
        set failed 1
        continue
    }
    set handoff missing
    if {[dict exists $measured $group,$side]} {
        set handoff [dict get $measured $group,$side]
        dict unset measured $group,$side
    }
    if {$working eq "none" && $handoff eq "none"} {
        lappend rows [format "%-8s %-6s %12s %12s %8s %s" $group $side none none - PASS]
    } elseif {[string is double -strict $working] && [string is double -strict $handoff]} {
        set diff [expr {$handoff - $working}]
        set verdict [expr {abs($diff) <= $tolerance ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
        lappend rows [format "%-8s %-6s %12.3f %12.3f %8.3f %s" $group $side $working $handoff $diff $verdict]
    } else {
        lappend rows [format "%-8s %-6s %12s %12s %8s %s" $group $side $working $handoff - FAIL]
        set failed 1
    }
}
if {[llength $expected] < 10} {
    lappend rows "only [llength $expected] working figures FAIL"
    set failed 1
}
dict for {key value} $measured {
    lappend rows "no working figure for $key FAIL"
    set failed 1
}

# report
set verdict [expr {$failed ? "FAIL" : "PASS"}]
set channel [open $report w]
puts $channel "# $sdc at $corner against the working constraints, worst slack in ps, tolerance $tolerance ps"
puts $channel [join $rows \n]
puts $channel "$label at $corner: $verdict"
close $channel
puts [join $rows \n]
puts "$label at $corner: $verdict"
exit $failed
