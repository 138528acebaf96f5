# Lane pin window and skew at SS and FF, from the final layout with its parasitics

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set corners {SS FF}

# one session a corner
# A generated clock's latency mixes the corners when several are loaded, so each corner is timed in a session
# of its own and this one only collects the results.
if {![info exists ::env(LANE_CORNER)]} {
    set failed 0
    foreach corner $corners {
        set ::env(LANE_CORNER) $corner
        set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit $script 2>@1} output]
        puts $output
        if {$status} {
            set failed 1
        }
    }
    puts [expr {$failed ? "lane window: FAIL" : "lane window: PASS"}]
    exit $failed
}
set corner $::env(LANE_CORNER)

# limits, in ps
set window_limit 280.0
set lane_skew_limit 50.0
set bus_skew_limit 200.0

# inputs
# LANE_DEF, LANE_SPEF (with %s for the corner) and LANE_SDC point elsewhere.
set def $project/build/lenana_txf/final/lenana_txf.def
if {[info exists ::env(LANE_DEF)]} {
    set def $::env(LANE_DEF)
}
set spef_pattern $project/build/lenana_txf/final/lenana_txf.%s.spef
if {[info exists ::env(LANE_SPEF)]} {
    set spef_pattern $::env(LANE_SPEF)
}
set spef [format $spef_pattern $corner]
set sdc $project/constraints/func.sdc
if {[info exists ::env(LANE_SDC)]} {
    set sdc $::env(LANE_SDC)
}
set platform $::env(FLOW_HOME)/platforms/asap7
foreach path [list $def $spef $sdc $platform] {
    if {![file exists $path]} {
        puts "lane window $corner: FAIL, missing input $path"
        exit 1
    }
}

# views
set macros {fakeregfile_64x64 fakeram7_128x64 fakeram_256x64 fakeram7_64x256}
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
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# parasitics on every loaded net
# The timer lists unannotated drivers only in a report, so the list goes through a scratch file.
set scratch [file tempfile scratch_path]
close $scratch
report_parasitic_annotation -report_unannotated > $scratch_path
set channel [open $scratch_path]
set unannotated [lrange [split [read $channel] \n] 1 end]
close $channel
file delete $scratch_path
set bare {}
foreach name $unannotated {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} {
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    puts "lane window $corner: FAIL, [llength $bare] loaded nets have no parasitics, first [lindex $bare 0]"
    exit 1
}

# the pins as the receiver sees them
# With no outside delay and no uncertainty, the setup slack of a lane pin is the time by which its bit is
# valid before the lane clock rises at the pins, and the hold slack the time it stays valid after the
# previous rising edge. Both keep the derates and reconvergence credit of the constraints.
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
set lane_pins {}
foreach lane {0 1 2 3} {
    set names [list "lane_valid\[$lane\]"]
    for {set bit [expr {128 * $lane}]} {$bit < 128 * $lane + 128} {incr bit} {
        lappend names "lane_data\[$bit\]"
    }
    for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
        lappend names "lane_ctl\[$bit\]"
    }
    dict set lane_pins $lane $names
    set_clock_uncertainty -setup 0 [get_clocks lane_fclk$lane]
    set_clock_uncertainty -hold 0 [get_clocks lane_fclk$lane]
    set_output_delay -clock lane_fclk$lane -max 0 [get_ports $names]
    set_output_delay -clock lane_fclk$lane -min 0 [get_ports $names]
}

# Late arrivals at a port, rise and fall, for one clock edge as report_arrival prints them.
proc late_arrivals {port clock edge} {
    with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
    set pattern "\\($clock \\$edge\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        error "no arrival of $clock $edge at $port"
    }
    return [lsearch -all -inline -not -exact [list $rise_late $fall_late] ---]
}

# window and skew
# Skew in a lane is the spread of the late arrivals of its 133 bits, both edges, and of its lane clock's
# rising edge less half a period. Skew across lanes is the same spread over all four lanes.
set failed 0
set bus_arrivals {}
puts [format "lane window and skew at %s, in ps" $corner]
puts [format "%-5s %8s %8s %8s  %-16s %-16s" lane before after skew "worst before" "worst after"]
foreach lane {0 1 2 3} {
    set before Inf
    set after Inf
    set arrivals {}
    foreach name [dict get $lane_pins $lane] {
        set port [get_ports $name]
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        if {!([string is double -strict $setup] && abs($setup) < 1e9 && [string is double -strict $hold]
              && abs($hold) < 1e9)} {
            puts "lane window $corner: FAIL, $name is not timed against lane_fclk$lane"
            exit 1
        }
        if {$setup < $before} {
            set before $setup
            set before_pin $name
        }
        if {$hold < $after} {
            set after $hold
            set after_pin $name
        }
        lappend arrivals {*}[late_arrivals $name core_clk ^]
    }
    set clock_rise [lindex [late_arrivals "lane_fclk\[$lane\]" lane_fclk$lane ^] 0]
    lappend arrivals [expr {$clock_rise - $half_period}]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    lappend bus_arrivals {*}$arrivals
    puts [format "%-5d %8.1f %8.1f %8.1f  %-16s %-16s" $lane $before $after $skew $before_pin $after_pin]
    if {$before < $window_limit || $after < $window_limit || $skew > $lane_skew_limit} {
        set failed 1
    }
}
set bus_skew [expr {[tcl::mathfunc::max {*}$bus_arrivals] - [tcl::mathfunc::min {*}$bus_arrivals]}]
puts [format "across lanes %.1f" $bus_skew]
if {$bus_skew > $bus_skew_limit} {
    set failed 1
}
puts [format "limits: window at least %.0f, skew at most %.0f in a lane and %.0f across lanes" \
    $window_limit $lane_skew_limit $bus_skew_limit]
puts "lane window $corner: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
