# Views of the final block at one corner, and its worst slacks by port group

# Liberty, LEF, DEF and SPEF of one corner, in a session that has none loaded yet.
proc read_block_views {def spef corner} {
    set platform $::env(FLOW_HOME)/platforms/asap7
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
    read_def $def
    read_spef $spef
}

# port groups
set port_groups {
    fec {fec_*}
    axi {axi_*}
    lane {lane_data[*] lane_ctl[*] lane_valid[*]}
    scan {scan_in[*] scan_out[*]}
}

# Worst setup and hold slack of each port group and from register to register, in ps, as lines
# "slack GROUP setup|hold VALUE". A group with no timed path gets "none". Paths are searched rather than port
# slacks read, because an input that drives nothing reports a slack with no path behind it.
proc worst_path_slack {delay args} {
    set worst none
    foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq "none" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc group_slacks {} {
    set lines {}
    foreach {group patterns} $::port_groups {
        set inputs [get_ports -quiet $patterns -filter "direction == input"]
        set outputs [get_ports -quiet $patterns -filter "direction == output"]
        foreach {side delay} {setup max hold min} {
            set worst none
            set found {}
            if {[llength $inputs]} {
                lappend found [worst_path_slack $delay -from $inputs]
            }
            if {[llength $outputs]} {
                lappend found [worst_path_slack $delay -to $outputs]
            }
            foreach slack $found {
                if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
                    set worst $slack
                }
            }
            lappend lines [format "slack %s %s %s" $group $side $worst]
        }
    }
    foreach {side delay} {setup max hold min} {
        lappend lines [format "slack reg2reg %s %s" $side \
            [worst_path_slack $delay -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
    }
    return $lines
}
