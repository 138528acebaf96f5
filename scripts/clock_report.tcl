# core_clk insertion delay and skew at SS, FF and TT over every sink, registers and SRAM clock pins
# together (each kind also apart), and clock transitions at SS, FF and TT, from the final layout

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
# The grade's build folder, exported by make
set build_dir $project/build/lenana_txf
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir [file normalize $::env(BUILD_DIR)]
}
set corners {SS FF TT}

# one session a corner
if {![info exists ::env(CLOCK_CORNER)]} {
    set failed 0
    foreach corner $corners {
        set ::env(CLOCK_CORNER) $corner
        set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit $script 2>@1} output]
        puts [join [lsearch -all -inline -not -regexp [split $output \n] {^\[(INFO|WARNING)|^read |^generated-by|^  DFF|^child process exited}] \n]
        if {$status} {
            set failed 1
        }
    }
    puts [expr {$failed ? "clock report: FAIL" : "clock report: PASS"}]
    exit $failed
}
set corner $::env(CLOCK_CORNER)

# limits over every core_clk sink, registers and SRAM clock pins together, in ps
set insertion_limit 350.0
set skew_limit 80.0
# Clock transitions keep a tenth in hand below their limits: 60 ps at the clock pins at TT, which the
# sign-off command sets for ASAP7, and the kit's 320 ps on every pin of the tree at every corner.
set sink_slew_limit [expr {$corner eq "TT" ? 60.0 : 320.0}]
set tree_slew_limit 320.0
set slew_share 0.9

# inputs
# CLOCK_DEF, CLOCK_SPEF (with %s for the corner) and CLOCK_SDC point elsewhere.
# CLOCK_SPEF = placement takes the wires from placement estimates, for a layout
# that is not routed yet, such as the placed block that the failure test reads.
set def $build_dir/final/lenana_txf.def
if {[info exists ::env(CLOCK_DEF)]} {
    set def $::env(CLOCK_DEF)
}
set spef_pattern $build_dir/final/lenana_txf.%s.spef
if {[info exists ::env(CLOCK_SPEF)]} {
    set spef_pattern $::env(CLOCK_SPEF)
}
set sdc $project/constraints/func.sdc
if {[info exists ::env(CLOCK_SDC)]} {
    set sdc $::env(CLOCK_SDC)
}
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
        puts "clock report $corner: FAIL, missing input $path"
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
    puts "clock report $corner: wires estimated from placement, not extracted"
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $spef
}
set ::clock_tree_built 1
read_sdc $sdc
# CLOCK_HOOK names a script that changes the layout here, for the report's own test.
if {[info exists ::env(CLOCK_HOOK)]} {
    source $::env(CLOCK_HOOK)
}

# Late rising arrival of a clock at a pin, as report_arrival prints it.
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> late] || ![string is double -strict $late]} {
        return {}
    }
    return $late
}

# clock pins by kind
# The sinks are the registers' clock pins and every macro input on a clock net. Arrivals are late,
# with the constraints' derates, so insertion reads at its longest. Skew is the spread of those
# arrivals over the pins of one kind, and over all sinks of core_clk together. A register reached by
# neither clock, or a macro clock pin that core_clk does not reach, fails the report.
set block [ord::get_db_block]
set sram_pins {}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} {
        continue
    }
    incr macro_count
    set found 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend sram_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set found 1
        }
    }
    if {!$found} {
        puts "clock report $corner: FAIL, macro [$inst getName] has no pin on a clock net"
        exit 1
    }
}
if {[llength $macros] && !$macro_count} {
    puts "clock report $corner: FAIL, none of the macros $macros is in the layout"
    exit 1
}
set rows {}
set reached [dict create]
foreach clock {core_clk cfg_clk} {
    set arrivals [dict create registers {} SRAMs {}]
    foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set name [get_full_name $pin]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
            continue
        }
        set arrival [clock_arrival $pin $clock]
        if {$arrival eq {}} {
            dict lappend reached $name {}
            continue
        }
        dict lappend reached $name $clock
        dict lappend arrivals registers [list $arrival $name]
    }
    if {$clock eq "core_clk"} {
        foreach pin $sram_pins {
            set name [get_full_name $pin]
            set arrival [clock_arrival $pin $clock]
            if {$arrival eq {}} {
                puts "clock report $corner: FAIL, no core_clk arrival at the macro clock pin $name"
                exit 1
            }
            dict lappend arrivals SRAMs [list $arrival $name]
        }
        dict set arrivals all [concat [dict get $arrivals registers] [dict get $arrivals SRAMs]]
    }
    dict for {kind list} $arrivals {
        if {![llength $list]} {
            continue
        }
        set sorted [lsort -real -index 0 $list]
        lassign [lindex $sorted 0] earliest first_pin
        lassign [lindex $sorted end] latest last_pin
        set sum 0.0
        foreach entry $sorted {
            set sum [expr {$sum + [lindex $entry 0]}]
        }
        lappend rows [list $clock $kind [llength $sorted] $earliest [expr {$sum / [llength $sorted]}] \
            $latest [expr {$latest - $earliest}] $first_pin $last_pin]
    }
}
dict for {name clocks} $reached {
    if {![llength [join $clocks]]} {
        puts "clock report $corner: FAIL, no clock arrival at the register clock pin $name"
        exit 1
    }
}

# clock transitions
set sink_worst {0.0 none}
set tree_worst {0.0 none}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            puts "clock report $corner: FAIL, no transition at [get_full_name $pin]"
            exit 1
        }
        if {$slew > [lindex $tree_worst 0]} {
            set tree_worst [list $slew [get_full_name $pin]]
        }
        if {[$iterm isInputSignal] && [get_property $pin is_clock] && $slew > [lindex $sink_worst 0]} {
            set sink_worst [list $slew [get_full_name $pin]]
        }
    }
}
if {[lindex $sink_worst 1] eq "none"} {
    puts "clock report $corner: FAIL, no clock net in the layout"
    exit 1
}
set failed 0
foreach {where worst limit} [list "at the clock pins" $sink_worst $sink_slew_limit "in the tree" $tree_worst $tree_slew_limit] {
    set verdict PASS
    if {[lindex $worst 0] > $slew_share * $limit} {
        set verdict FAIL
        set failed 1
    }
    puts [format "clock transition at %s: %.1f ps %s (%s), target %.1f of %.0f: %s" $corner [lindex $worst 0] $where \
        [lindex $worst 1] [expr {$slew_share * $limit}] $limit $verdict]
}

puts [format "clock insertion and skew at %s, in ps" $corner]
puts [format "%-9s %-9s %6s %8s %8s %8s %8s  %-44s %s" clock pins count earliest mean latest skew "earliest pin" "latest pin"]
foreach row $rows {
    lassign $row clock kind count earliest mean latest skew first_pin last_pin
    puts [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f  %-44s %s" $clock $kind $count $earliest $mean $latest $skew \
        $first_pin $last_pin]
    if {$clock eq "core_clk" && $kind eq "registers"} {
        set register_mean $mean
    }
    if {$clock eq "core_clk" && $kind eq "all"} {
        set all_row $row
    }
}
if {![info exists register_mean] || ![info exists all_row]} {
    puts "clock report $corner: FAIL, no register of core_clk is timed"
    exit 1
}
foreach row $rows {
    lassign $row clock kind count earliest mean
    if {$kind ni {registers all} || $clock ne "core_clk"} {
        puts [format "%s %s: mean %.1f ps from the core_clk registers' mean" $clock $kind [expr {$mean - $register_mean}]]
    }
}
lassign $all_row clock kind count earliest mean latest skew
set verdict PASS
if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    set failed 1
}
puts [format "core_clk at %s over all %d sinks (%d registers, %d SRAM clock pins): insertion %.1f ps of %.0f, skew %.1f ps of %.0f: %s" \
    $corner $count [expr {$count - [llength $sram_pins]}] [llength $sram_pins] $latest $insertion_limit $skew $skew_limit $verdict]
puts "clock report $corner: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
