# Test capture mode setup and hold at SS, TT and FF, from the final layout with its parasitics

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
# The grade's build folder, exported by make
set build_dir $project/build/lenana_txf
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir [file normalize $::env(BUILD_DIR)]
}
set corners {SS TT FF}

# one session a corner
if {![info exists ::env(CAPTURE_CORNER)]} {
    set failed 0
    foreach corner $corners {
        set ::env(CAPTURE_CORNER) $corner
        set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit $script 2>@1} output]
        puts [join [lsearch -all -inline -regexp [split $output \n] {^capture }] \n]
        if {$status} {
            set failed 1
        }
    }
    puts [expr {$failed ? "capture timing: FAIL" : "capture timing: PASS"}]
    exit $failed
}
set corner $::env(CAPTURE_CORNER)

# inputs
# CAPTURE_DEF and CAPTURE_SPEF (with %s for the corner) point elsewhere. CAPTURE_SPEF = placement
# takes the wires from placement estimates, for the failure test on the placed block.
set def $build_dir/final/lenana_txf.def
if {[info exists ::env(CAPTURE_DEF)]} {
    set def $::env(CAPTURE_DEF)
}
set spef_pattern $build_dir/final/lenana_txf.%s.spef
if {[info exists ::env(CAPTURE_SPEF)]} {
    set spef_pattern $::env(CAPTURE_SPEF)
}
set sdc $project/constraints/capture.sdc
set platform $::env(FLOW_HOME)/platforms/asap7
set inputs [list $def $sdc $platform]
if {$spef_pattern eq "placement"} {
    set spef {}
} else {
    # The kit has one set of extraction rules, so TT reads the SS file.
    set spef [format $spef_pattern [expr {$corner eq "TT" ? "SS" : $corner}]]
    lappend inputs $spef
}
foreach path $inputs {
    if {![file exists $path]} {
        puts "capture $corner: FAIL, missing input $path"
        exit 1
    }
}

# views
set macros $::env(MACROS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
# The first Liberty sets the units, so the standard cells (ps) go ahead of the macros (ns).
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# layout and constraints
read_def $def
if {$spef eq {}} {
    puts "capture $corner: wires estimated from placement, not extracted"
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $spef
}
set ::clock_tree_built 1
read_sdc $sdc

# worst setup and hold
set failed 0
foreach {check min_max} {setup max hold min} {
    set worst {}
    foreach end [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {[string is double -strict $slack] && ($worst eq {} || $slack < [lindex $worst 0])} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    if {$worst eq {}} {
        puts "capture $corner: FAIL, no $check path is timed"
        exit 1
    }
    set verdict [expr {[lindex $worst 0] < 0 ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "capture %s %s: %.1f ps, %s to %s: %s" $corner $check {*}$worst $verdict]
}
exit $failed
