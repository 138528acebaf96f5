# Lenana-TXF functional mode, in ps and fF

# speed grade
# The core_clk period in ps is the grade's one parameter: 888.9 for 1.125 GHz, 800 for 1.25 GHz. The sign-off
# configuration sets CORE_PERIOD_PS for each mode, and the make files export it to every other session.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS names no core_clk period"
}
set core_period $::env(CORE_PERIOD_PS)

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
# cfg_clk is divided from the same PLL and rises on every other core_clk edge, so paths between the two clocks
# are timed as they stand, with no groups or false paths.
create_clock -name cfg_clk -period [expr {2 * $core_period}] [get_ports cfg_clk]

# forwarded lane clocks
# Each lane clock is core_clk through one inverter in its launch strip. The clock is defined on the pin so that
# the lane outputs are timed against the edge the receiver sees.
foreach lane {0 1 2 3} {
    create_generated_clock -name lane_fclk$lane -source [get_ports core_clk] -divide_by 1 -invert \
        [get_ports "lane_fclk\[$lane\]"]
}

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs
# test_mode is low in functional use, so the test clock mux passes cfg_clk to the configuration domain and the
# synchronized resets reach their logic.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional use, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Integration only delivers cfg_clk within 20 ps of core_clk at our pins. That offset is added between the two
# clocks in both directions, for setup and hold.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -setup 45
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -hold 28
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -setup 45
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -hold 28

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have typical Liberty only, so their own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
# Reconvergence pessimism removal is a timer setting, not SDC. It is set here because every session that times
# the block reads this file, hooks included, which source it inside a procedure.
set ::sta_crpr_enabled 1

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, which the helper finds once the tree is
# built. It needs the clocks, case analysis, derates and loads above.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# FEC input and ready
set fec_inputs [get_ports {fec_data[*] fec_valid}]
set_input_delay {*}$core_outside -max 400 $fec_inputs
set_input_delay {*}$core_outside -min 0 $fec_inputs
set_output_delay {*}$core_outside -max 400 [get_ports fec_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fec_ready]

# AXI4-Lite
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready
                           axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*]
                            axi_rresp[*] axi_rvalid}]
set_input_delay {*}$cfg_outside -max 890 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 890 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# lanes
# The receiver samples lane i on the rising edge of lane_fclk<i>. That clock is core_clk inverted, so it rises
# half a period (444.45 ps at 1.125 GHz) after the core_clk edge that launches the word. The timer pairs the
# launch with this edge for setup and with the rising edge one period earlier for hold, which are the
# receiver's own edges, so no multicycle is needed. The delays count from the lane clock at its pin, with no
# reference pin.
#   -max 280   the new word is valid 280 ps before the lane clock rises
#   -min -280  the old word stays valid until 280 ps after the previous rising edge
# Counting each from the core_clk edge that starts it, a bit may reach its pin up to 444.45 - 280 - 25 =
# 139.45 ps after the lane clock reaches its own pin, or up to 444.45 - 280 - 8 = 156.45 ps before. At
# 1.25 GHz these are 95 and 112 ps.
# Before the tree is built the lane clocks are ideal at their pins and leave out their inverter's delay, so the
# setup side reads pessimistic by that delay until then.
foreach lane {0 1 2 3} {
    set names [list "lane_valid\[$lane\]"]
    for {set bit [expr {128 * $lane}]} {$bit < 128 * $lane + 128} {incr bit} {
        lappend names "lane_data\[$bit\]"
    }
    for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
        lappend names "lane_ctl\[$bit\]"
    }
    set_output_delay -clock lane_fclk$lane -max 280 [get_ports $names]
    set_output_delay -clock lane_fclk$lane -min -280 [get_ports $names]
}

# resets
# core_rst_n is asynchronous and goes only into the first stage of its synchronizer. The wire is bounded to one
# core_clk period, so a reset is sampled at the first or second edge after it reaches the pin.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# The synchronizer takes core_rst_n at any time, so there is no hold check on it.
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n is asynchronous and goes only into the first stage of its synchronizer, bounded to one cfg_clk period.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_ports cfg_rst_n]
# The synchronizer takes cfg_rst_n at any time, so there is no hold check on it.
set_false_path -hold -from [get_ports cfg_rst_n]

# scan ports
# Nothing on the chains is captured while scan_en is low, but the timer still sees the paths into the first
# and out of the last flop of each chain. They take the same 400 ps as the other core_clk ports, so the flow
# keeps them within setup and hold in this mode as well.
set_input_delay {*}$core_outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
