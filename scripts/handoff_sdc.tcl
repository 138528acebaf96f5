# Plain SDC of one mode and corner for chip integration, from the working constraints on the final block

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
# The grade's build folder, exported by make
set build_dir $project/build/lenana_txf
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir [file normalize $::env(BUILD_DIR)]
}
source [file join [file dirname $script] timing_views.tcl]

# inputs
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_SDC)
set figures_out $::env(HANDOFF_FIGURES)
set def $build_dir/final/lenana_txf.def
set spef $build_dir/final/lenana_txf.$corner.spef
set sdc $project/constraints/$mode.sdc
foreach path [list $def $spef $sdc] {
    if {![file exists $path]} {
        puts "handoff sdc $mode $corner: FAIL, missing input $path"
        exit 1
    }
}

# working constraints on the final block
read_block_views $def $spef $corner
set ::clock_tree_built 1
read_sdc $sdc
set channel [open $figures_out w]
puts $channel [join [group_slacks] \n]
close $channel

# read back
# The timer writes out what the working constraints set, with every helper call resolved. A safe interpreter
# evaluates that file and records each command, so nothing in it runs against the design again.
set scratch [file rootname $figures_out].readback.sdc
write_sdc -no_timestamp -digits 6 $scratch
set reader [interp create -safe]
set commands {}
proc record {name args} {
    lappend ::commands [list $name {*}$args]
    return
}
proc objects {kind args} {
    set names [lindex $args end]
    return [lmap name $names {string cat @ $kind : $name}]
}
foreach name {current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
              set_case_analysis set_timing_derate set_input_delay set_output_delay set_driving_cell set_load
              set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_clock_latency
              set_input_transition set_disable_timing set_max_transition set_max_capacitance set_max_fanout} {
    interp alias $reader $name {} record $name
}
foreach {name kind} {get_ports port get_pins pin get_clocks clock get_lib_cells lib_cell get_cells cell get_nets net} {
    interp alias $reader $name {} objects $kind
}
set channel [open $scratch]
set readback [read $channel]
close $channel
if {[catch {$reader eval $readback} message]} {
    puts "handoff sdc $mode $corner: FAIL, read-back not understood: $message"
    exit 1
}
interp delete $reader

# Object tokens of an argument, however the file nested its lists.
proc tokens {value} {
    set found {}
    foreach item $value {
        if {[llength $item] == 1} {
            if {[string match @* $item]} {
                lappend found $item
            }
        } else {
            lappend found {*}[tokens $item]
        }
    }
    return $found
}

proc token_kind {token} {
    return [lindex [split [string range $token 1 end] :] 0]
}

proc token_name {token} {
    return [string range $token [string first : $token]+1 end]
}

# Ports in bus order, with a whole bus written as name[*].
proc port_list {names} {
    set buses {}
    set singles {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            lappend singles $name
        }
    }
    set words {}
    foreach base [lsort [dict keys $buses]] {
        set bits [lsort -integer -unique [dict get $buses $base]]
        if {[llength $bits] == [llength [get_ports -quiet "${base}\[*\]"]]} {
            lappend words "$base\[*\]"
        } else {
            lappend words {*}[lmap bit $bits {string cat $base \[ $bit \]}]
        }
    }
    lappend words {*}[lsort $singles]
    return $words
}

# Object list of tokens as an SDC command writes it, wrapped to keep lines short.
proc object_list {tokens} {
    set kinds [lsort -unique [lmap token $tokens {token_kind $token}]]
    if {[llength $kinds] != 1} {
        error "mixed objects $tokens"
    }
    set kind [lindex $kinds 0]
    set names [lmap token $tokens {token_name $token}]
    if {$kind eq "port"} {
        set names [port_list $names]
        foreach word {all_inputs all_outputs} {
            set every [port_list [lmap port [$word] {get_full_name $port}]]
            if {[llength $names] > 1 && [lsort $names] eq [lsort $every]} {
                return "\[$word\]"
            }
        }
    } else {
        set names [lsort $names]
    }
    set command [dict get {port get_ports pin get_pins clock get_clocks lib_cell get_lib_cells cell get_cells
        net get_nets} $kind]
    set lines {}
    set line ""
    foreach name $names {
        if {[string length $line] + [string length $name] > 90} {
            lappend lines $line
            set line ""
        }
        append line [expr {$line eq "" ? "" : " "}] $name
    }
    lappend lines $line
    return "\[$command {[join $lines "\n    "]}\]"
}

# A number as SDC takes it, without trailing zeros.
proc number {value} {
    set text [format %.4f $value]
    set text [string trimright [string trimright $text 0] .]
    return [expr {$text eq "-0" ? 0 : $text}]
}

# One command with its object arguments written out. The read-back names the clock of a clock uncertainty
# bare, as its last word.
proc command_text {command} {
    set words [list [lindex $command 0]]
    set last [expr {[llength $command] - 1}]
    for {set i 1} {$i <= $last} {incr i} {
        set arg [lindex $command $i]
        set found [tokens $arg]
        if {[llength $found] && [llength $found] == [llength $arg]} {
            lappend words [object_list $found]
        } elseif {[string is double -strict $arg]} {
            lappend words [number $arg]
        } elseif {[llength $arg] > 1} {
            lappend words "{[join [lmap value $arg {expr {[string is double -strict $value] ? [number $value] : $value}}]]}"
        } elseif {$i == $last && [lindex $command 0] eq "set_clock_uncertainty"} {
            lappend words [object_list [list @clock:$arg]]
        } else {
            lappend words $arg
        }
    }
    return [join $words " "]
}

# clock arrivals at the reference pins
# The working constraints count each budget from the clock arrival at one register near the mean (the helper's
# reference pin). The timer takes that arrival late for -max and early for -min.
proc pin_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
            || ![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising arrival of $clock at $pin"
    }
    return [list $early $late]
}

# sort the commands
# Port delays are grouped by command, clock, side and value, and by interface below.
set sections [dict create clocks {} propagated {} cases {} uncertainty {} derates {} drivers {} exceptions {}]
set delays {}
set references {}
foreach command $commands {
    set name [lindex $command 0]
    switch -- $name {
        current_design {
        }
        create_clock - create_generated_clock {
            dict lappend sections clocks $command
        }
        set_propagated_clock {
            dict lappend sections propagated $command
        }
        set_case_analysis {
            dict lappend sections cases $command
        }
        set_clock_uncertainty {
            dict lappend sections uncertainty $command
        }
        set_timing_derate {
            dict lappend sections derates $command
        }
        set_driving_cell - set_load {
            dict lappend sections drivers $command
        }
        set_max_delay - set_false_path {
            dict lappend sections exceptions $command
        }
        set_input_delay - set_output_delay {
            set options {}
            set positional {}
            set clock {}
            set side {}
            set reference {}
            set args [lrange $command 1 end]
            for {set i 0} {$i < [llength $args]} {incr i} {
                set arg [lindex $args $i]
                switch -- $arg {
                    -clock {
                        set clock [token_name [lindex [tokens [lindex $args [incr i]]] 0]]
                    }
                    -reference_pin {
                        set reference [token_name [lindex [tokens [lindex $args [incr i]]] 0]]
                    }
                    -min - -max {
                        set side $arg
                    }
                    -add_delay {
                    }
                    default {
                        if {[string match -* $arg] && ![string is double -strict $arg]} {
                            lappend options $arg
                        } else {
                            lappend positional $arg
                        }
                    }
                }
            }
            lassign $positional value ports
            if {[llength $positional] != 2 || ![string is double -strict $value] || $side eq "" || $clock eq ""} {
                puts "handoff sdc $mode $corner: FAIL, port delay not understood: $command"
                exit 1
            }
            if {$reference ne ""} {
                if {![dict exists $references $reference $clock]} {
                    dict set references $reference $clock [pin_arrival $reference $clock]
                }
                lassign [dict get $references $reference $clock] early late
                set arrival [expr {$side eq "-max" ? $late : $early}]
                set value [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
            }
            foreach port [tokens $ports] {
                dict lappend delays [list $name $clock $side [number $value] $options] $port
            }
        }
        default {
            puts "handoff sdc $mode $corner: FAIL, $name in the working constraints has no place in the hand-off"
            exit 1
        }
    }
}

# comments
# Case analysis, interface budgets and exceptions each carry their reason. A reset exception or case value
# that has none here stops the run, so that none goes out without one.
set case_reasons {
    func,test_mode,0 {test_mode is low in functional use. The test clock mux passes cfg_clk and the synchronized
        resets reach their logic.}
    func,scan_en,0 {scan_en is low in functional use. Every scan flop takes D and every clock gate follows its enable.}
    shift,test_mode,1 {test_mode is high in shift. The configuration domain is clocked from core_clk and the
        synchronized resets are held inactive.}
    shift,scan_en,1 {scan_en is high in shift. Every scan flop takes SI and every clock gate is held open.}
}
set exception_reasons {
    set_max_delay,core_rst_n {core_rst_n is asynchronous and goes only into the first stage of its synchronizer. Its
        wire is bounded to one core_clk period, so a reset is sampled at the first or second edge.}
    set_max_delay,cfg_rst_n {cfg_rst_n is asynchronous and goes only into the first stage of its synchronizer. Its
        wire is bounded to one cfg_clk period.}
    set_false_path,core_rst_n {The synchronizer takes core_rst_n at any time, so there is no hold check on it.}
    set_false_path,cfg_rst_n {The synchronizer takes cfg_rst_n at any time, so there is no hold check on it.}
}
set interface_titles {
    fec {FEC input and ready}
    axi {AXI4-Lite}
    lane {lanes}
    scan {scan ports}
    other {other ports}
}

proc comment {text} {
    set words [regsub -all {\s+} [string trim $text] " "]
    set lines {}
    set line "#"
    foreach word [split $words " "] {
        if {[string length $line] + [string length $word] > 110} {
            lappend lines $line
            set line "#"
        }
        append line " " $word
    }
    lappend lines $line
    return [join $lines \n]
}

proc interface_of {port} {
    foreach {interface pattern} {fec {fec_*} axi {axi_*} lane {lane_*} scan {scan_*}} {
        if {[string match $pattern $port]} {
            return $interface
        }
    }
    return other
}

# provenance
if {[catch {
    set commit [string trim [exec git -C $project rev-parse HEAD]]
    set changes [string trim [exec git -C $project status --porcelain]]
    set def_sha [lindex [exec sha256sum $def] 0]
} message]} {
    puts "handoff sdc $mode $corner: FAIL, no commit or layout hash ($message)"
    exit 1
}
if {$changes ne ""} {
    append commit " with uncommitted changes"
}

proc relative {path} {
    set prefix $::project/
    return [expr {[string first $prefix $path] == 0 ? [string range $path [string length $prefix] end] : $path}]
}

# mean arrivals
# The working constraints' helper is loaded in this session, so its own mean is read back for the header.
set reference_clocks [lsort -unique [concat {*}[lmap {pin clocks} $references {dict keys $clocks}]]]
if {[llength $reference_clocks] && [info commands mean_clock_arrival] eq ""} {
    puts "handoff sdc $mode $corner: FAIL, the working constraints left no mean_clock_arrival"
    exit 1
}
set means [lmap clock $reference_clocks {format "%s %.3f ps" $clock [mean_clock_arrival $clock]}]

# Commands that differ only in their objects become one, over all their objects.
proc merge {commands} {
    set merged {}
    foreach command $commands {
        set key [lrange $command 0 end-1]
        dict lappend merged $key {*}[tokens [lindex $command end]]
    }
    return [lmap {key objects} $merged {list {*}$key $objects}]
}

# header
set text {}
lappend text "# Hand-off constraints of lenana_txf, $mode mode at $corner, in ps and fF"
lappend text "# Generated by make handoff (scripts/handoff_sdc.tcl) from [relative $sdc]. Edits here are lost."
lappend text "# layout      [relative $def], sha256 $def_sha"
lappend text "# parasitics  [relative $spef]"
lappend text "# commit      $commit"
lappend text "# grade       core_clk period $::env(CORE_PERIOD_PS) ps"
if {[llength $means]} {
    lappend text "# mean register clock arrival at $corner: [join $means {, }]"
}
lappend text [comment "The file holds literal values only and needs no helper or timer variable. It is for the routed block\
    with the $corner SPEF, with every clock propagated and the timer's reconvergence pessimism removal on, as in the\
    working sessions."]
if {[llength $means]} {
    lappend text [comment "The working constraints count each port budget from the clock arrival at the register\
        nearest the mean arrival (a reference pin). This session sourced them on this layout at $corner and read the\
        arrivals back. The timer takes a reference pin's arrival late for -max and early for -min, so the values\
        below are the budget plus that arrival for inputs, and the budget less it for outputs:"]
    dict for {pin clocks} $references {
        dict for {clock arrival} $clocks {
            lappend text [format "#   %s at %s: early %.3f ps, late %.3f ps" $clock $pin {*}$arrival]
        }
    }
}
lappend text "" "current_design lenana_txf"

# clocks
lappend text "" "# clocks"
set generated {}
foreach command [dict get $sections clocks] {
    if {[lindex $command 0] eq "create_generated_clock"} {
        lappend generated $command
        continue
    }
    lappend text [command_text $command]
}
if {$mode eq "func"} {
    lappend text [comment "cfg_clk is divided 2:1 from the same PLL and rises on every other core_clk edge, so paths\
        between the two clocks are timed as they stand."]
} else {
    lappend text [comment "cfg_clk reaches no register in shift, because the test clock mux passes core_clk in its\
        place. It is declared so that its pin still counts as a clock input."]
}
if {[llength $generated]} {
    lappend text "" "# forwarded lane clocks"
    lappend text [comment "Each lane clock is core_clk through one inverter, defined on its pin so that the lane\
        outputs are timed against the edge the receiver sees."]
    foreach command $generated {
        lappend text [command_text $command]
    }
}
lappend text "" "# propagated clocks"
foreach command [dict get $sections propagated] {
    lappend text [command_text $command]
}

# case analysis
lappend text "" "# test inputs"
foreach command [dict get $sections cases] {
    lassign $command name value ports
    foreach port [tokens $ports] {
        set key $mode,[token_name $port],$value
        if {![dict exists $case_reasons $key]} {
            puts "handoff sdc $mode $corner: FAIL, no reason for case value $key"
            exit 1
        }
        lappend text [comment [dict get $case_reasons $key]]
        lappend text [command_text [list $name $value $port]]
    }
}

# uncertainty
lappend text "" "# uncertainty"
set between {}
foreach command [dict get $sections uncertainty] {
    if {[lsearch -regexp $command {^-(rise_|fall_)?(from|to)$}] >= 0} {
        lappend between $command
    } else {
        lappend text [command_text $command]
    }
}
if {[llength $between]} {
    lappend text [comment "Between core_clk and cfg_clk the setup and hold uncertainty includes a 20 ps offset\
        between the two clocks at our pins. Integration must deliver cfg_clk within 20 ps of core_clk."]
    foreach command $between {
        lappend text [command_text $command]
    }
}

# derates
lappend text "" "# on-chip variation"
set macro_derates {}
foreach command [dict get $sections derates] {
    if {[llength [tokens [lindex $command end]]]} {
        lappend macro_derates $command
    } else {
        lappend text [command_text $command]
    }
}
if {[llength $macro_derates]} {
    lappend text [comment "The SRAM macros have typical Liberty only, so their own delays carry 10% each way."]
    foreach command $macro_derates {
        lappend text [command_text $command]
    }
}

# drivers and loads
lappend text "" "# drivers and loads"
foreach command [merge [dict get $sections drivers]] {
    lappend text [command_text $command]
}

# port budgets by interface
set by_interface {}
dict for {key ports} $delays {
    lassign $key name clock side value options
    set groups {}
    foreach port $ports {
        dict lappend groups [interface_of [token_name $port]] $port
    }
    dict for {interface members} $groups {
        dict lappend by_interface $interface [list $name {*}$options -clock [list @clock:$clock] $side $value $members]
    }
}
foreach interface {fec axi lane scan other} {
    if {![dict exists $by_interface $interface]} {
        continue
    }
    lappend text "" "# [dict get $interface_titles $interface]"
    if {$interface eq "lane" && $mode eq "func"} {
        lappend text [comment "The receiver samples lane i on the rising edge of lane_fclk<i>. Its delays count from\
            that clock at its own pin, so they take no clock arrival."]
    }
    set ordered [lsort -dictionary -index 0 [lmap command [dict get $by_interface $interface] {
        list [join [lrange $command 0 end-1]] $command
    }]]
    foreach pair $ordered {
        lappend text [command_text [lindex $pair 1]]
    }
}

# resets
lappend text "" "# resets"
foreach command [dict get $sections exceptions] {
    set name [lindex $command 0]
    set from [lsearch -exact $command -from]
    if {$from < 0} {
        puts "handoff sdc $mode $corner: FAIL, exception without -from: $command"
        exit 1
    }
    foreach port [tokens [lindex $command $from+1]] {
        set key $name,[token_name $port]
        if {![dict exists $exception_reasons $key]} {
            puts "handoff sdc $mode $corner: FAIL, no reason for the exception $key"
            exit 1
        }
        lappend text [comment [dict get $exception_reasons $key]]
        lappend text [command_text [lreplace $command $from+1 $from+1 [list $port]]]
    }
}

set channel [open $out w]
puts $channel [join $text \n]
close $channel
file delete $scratch
puts "handoff sdc $mode $corner: wrote $out"
