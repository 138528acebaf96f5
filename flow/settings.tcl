# Lenana-TXF layout settings, by stage

# design and run
set design lenana_txf
set thread_count 4
set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set results_dir [file join $project_dir build $design]
if {[info exists ::env(RESULTS_DIR)]} {
  set results_dir $::env(RESULTS_DIR)
}
set netlist [file join $results_dir synth $design.v]
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set sdc_file [file join $project_dir constraints func.sdc]
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

# kit
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform_dir [file join $flow_home platforms asap7]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set macro_masters {fakeregfile_64x64 fakeram7_64x256 fakeram7_128x64 fakeram_256x64}
set lef_files [list [file join $lef_dir asap7_tech_1x_201209.lef]]
foreach flavor {L R SL} {
  lappend lef_files [file join $lef_dir asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
# Standard cells come first, because the first Liberty file read sets the units (ps).
set lib_files {}
foreach vt {LVT RVT SLVT} {
  lappend lib_files {*}[lsort [glob [file join $lib_dir asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]]
}
set site asap7sc7p5t
set rc_script [file join $platform_dir setRC.tcl]
set tracks_script [file join $platform_dir openRoad make_tracks.tcl]

# floorplan
set aspect_ratio 1.25
set start_utilization 0.46
# Outline frozen at RTL freeze, from the netlist of commit db08d61 (46.0% starting utilization).
# Left empty, the floorplan sizes the die from the netlist again.
set frozen_die {150.228 187.920}
set core_margin 2.16
set core_width_step 0.108
set core_height_step 0.54
set keepout_width_fraction [expr {1.0 / 6.0}]
set keepout_height_fraction 0.25
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_halo 1.08

# macros
set macro_channel 6.0
set macro_facing_reach 10.0
set gearbox_west_channel 16.2
set table_channel 12.0
# Two rows between the schedule and pilot tables: the pilot's lowest read pin sits 48 nm above
# its edge, and a wire leaving it flush on the schedule breaks M4 spacing to that macro.
set table_gap 1.08
set schedule_master fakeram7_128x64
set pilot_master fakeram_256x64
# Empty for one training macro per half; a level on four banks per half sets the gap between its pairs.
set training_bank_gap {}

# pins
set pin_edge_layer M4
set pin_corner_margin 3.0
# South pins stand as the table flow/south_pins.txt gives them. A level with another outline moves
# the pins whose x lies in a span: each entry is {from to shift} in um, and a moved pin goes onto
# the nearest track of its layer.
set south_pin_moves {}

# power grid
# straps: width, spacing, pitch and offset (um)
set rail_width 0.018
# M5 is 0.216, the next width in the kit's M5 width table, which doubles the V5 cuts to M6 and
# the V2 and V3 cuts of the rail stacks. The offset keeps each VDD strap on its old track.
set m5_strap {0.216 0.072 2.7 0.252}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 10.8 1.0}
# M8 and M9 carry no signals, so they run at the M7 pitch. Each M7 strap is then fed every
# 10.8 um instead of every 21.6 um.
set m8_strap {1.6 1.6 10.8 2.0}
set m9_strap {1.6 1.6 10.8 2.0}

# placement
# Repairs keep to the cells that synthesis may use: no weak xp cells, no flop without a scan
# twin and no latch (the stitch script places its lockup latches itself).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set signal_layers M2-M7
set clock_layers M5-M7
set place_density 0.45

# spare cells
# A group holds what a metal fix in the control logic most often needs: gates for a changed
# term (NAND2, NOR2, AOI21, OAI21), a mux (AO22 with an INV on the select), an inversion, a
# parity or compare bit (XOR2), a buffer that can also add hold delay (BUFx2) and a register
# bit. RVT, the flavour of most of the logic, keeps their leakage low.
set spare_group_cells {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 INVx2 BUFx2 AOI21x1 OAI21x1 AO22x1 XOR2x1 DFFHQNx1}
set spare_flavor _ASAP7_75t_R
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_clock_net core_clk
set spare_pitch 18.0
set spare_control_units {u_csr u_sequencer u_slot_select}
set spare_control_density 200
set spare_macro_halo 4.0
set spare_macro_side_halo 1.0
set spare_strip_margin 1.0
set spare_group_clearance 1.0
set spare_area_share {0.01 0.02}
set revision_tie_low TIELOx1_ASAP7_75t_L
set revision_tie_high TIEHIx1_ASAP7_75t_L
# An opposite tie cell must stand within this reach of its bit's tie cell (um).
set revision_alt_reach 2.0

# scan
set scan_chain_list [file join $results_dir place scan_chains.txt]
set scan_chain_count 16
set scan_balance 0.05

# clock tree
set port_buffer BUFx2_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# Two buffers a lane, each driving half of the 134 pins of its strip. One in LVT gave
# 60.2 ps of clock slew at TT against the limit of 60 ps, and one in SLVT 58.7 ps.
set clock_lane_buffer BUFx24_ASAP7_75t_SL
set clock_lane_buffer_count 2
set lane_register_master SDFHx1_ASAP7_75t_L
set lane_driver_master INVx3_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40
set clock_buffer_distance 70
set clock_ndr_layers M5:M7
set macro_clock_pins {clk rclk wclk}
set macro_clock_gate_master ICGx4_ASAP7_75t_L
set macro_clock_lead 50
set macro_clock_lag 15
# A tree net may feed at most this many SRAM gates, and its driver gets twins for the rest.
# Empty sets no bound.
set macro_gate_feed_limit {}
set macro_gate_gap 1.0
set cfg_clock_window 30
set cfg_delay_buffer BUFx4_ASAP7_75t_L
set lane_delay_buffer BUFx4_ASAP7_75t_L
set lane_delay_step 20
# Extraction read hold up to 12 ps worse than the global routes on the scan inputs.
set hold_margin 15

# routing
set rcx_rules [file join $platform_dir rcx_patterns.rules]
set route_slew_margin 10
set route_cap_margin 10

# post-route repair
# SRAM inputs keep the register margin plus a tenth of the macros' 50 ps typical hold
# figure, because their FF and SS hold is not characterized.
set sram_hold_margin 20
# hold uncertainty of the functional constraints
set clock_hold_uncertainty 8
# The repair aims this far past each margin, because sign-off's extraction read hold
# 0.6 ps below the flow's on the same layout.
set eco_hold_extra 2

# fill and final views
# The filler of a gap must match the threshold implant of the cells beside it, so every
# flavour in use gets its own set.
set fill_cells {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# level settings
# A level other than the two speed grades, such as a derivative, overrides some of the settings
# above in flow/levels/LEVEL.tcl: its macros, outline, macro places, pin moves and clock bounds.
# The speed grades have no such file and take every value above.
set level_settings ""
if {[info exists ::env(LEVEL)]} {
  set level_settings [file join $flow_dir levels $::env(LEVEL).tcl]
  if {[file exists $level_settings]} {
    source $level_settings
  } else {
    set level_settings ""
  }
}

# macro views
# They follow the level settings, which may name other macros.
foreach master $macro_masters {
  lappend lef_files [file join $lef_dir $master.lef]
  lappend lib_files [file join $lib_dir $master.lib]
}

# corners
# Timing is repaired at both corners. The SRAMs have one typical view, read at both.
set corners {SS FF}
set corner_lib_files [dict create SS $lib_files]
# The FF files are named after their SS twins, because the kit has a second, newer FF
# release of some groups that must not be mixed in.
set ff_lib_files [lmap lib $lib_files {string map {_SS_ _FF_} $lib}]
dict set corner_lib_files FF $ff_lib_files
