# Lenana-TXF scan shift mode, in ps and fF

# clocks
create_clock -name core_clk -period 5000 [get_ports core_clk]
# cfg_clk may keep running in shift, but the test clock mux passes core_clk in its place, so it reaches no
# register. It is declared at the shift period so that its pin still counts as a clock input.
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# forwarded lane clocks
# The lane clock inverters keep running in shift. Their pins stay clock outputs, though nothing is timed
# against them in this mode.
foreach lane {0 1 2 3} {
    create_generated_clock -name lane_fclk$lane -source [get_ports core_clk] -divide_by 1 -invert \
        [get_ports "lane_fclk\[$lane\]"]
}

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs
# test_mode is high in shift, so the test clock mux clocks the configuration domain from core_clk and the
# synchronized resets are held inactive.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high in shift, so every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# built. Every port is on core_clk in this mode.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# scan ports
# The tester drives scan_in and strobes scan_out at 200 MHz through the chip's pads. We leave the outside 2 ns of
# the 5 ns period each way, which gives the chain ends 3 ns on chip, and a minimum of 0, so that a tester edge
# right on the clock still meets hold at the first flop of each chain.
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# The tester reads none of these in shift, but the paths behind them still switch. They keep their functional
# budgets, all on core_clk because it clocks the configuration domain too, so every port stays timed for setup
# and hold. The lanes take the FEC budget, because their window is checked in func, where the lane clocks
# capture them.
set fec_inputs [get_ports {fec_data[*] fec_valid}]
set_input_delay {*}$core_outside -max 400 $fec_inputs
set_input_delay {*}$core_outside -min 0 $fec_inputs
set_output_delay {*}$core_outside -max 400 [get_ports fec_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fec_ready]

set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready
                           axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*]
                            axi_rresp[*] axi_rvalid}]
set_input_delay {*}$core_outside -max 890 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 890 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

set lane_outputs [get_ports {lane_data[*] lane_ctl[*] lane_valid[*]}]
set_output_delay {*}$core_outside -max 400 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# resets
# core_rst_n is asynchronous and goes only into the first stage of its synchronizer. It keeps the functional
# bound of one functional core_clk period (CORE_PERIOD_PS, the grade's), because the wire is the same in both
# modes.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS names no core_clk period"
}
set_max_delay -ignore_clock_latency $::env(CORE_PERIOD_PS) -from [get_ports core_rst_n]
# The synchronizer takes core_rst_n at any time, so there is no hold check on it.
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n is asynchronous and goes only into the first stage of its synchronizer. It keeps the functional
# bound of one functional cfg_clk period, twice the core_clk period.
set_max_delay -ignore_clock_latency [expr {2 * $::env(CORE_PERIOD_PS)}] -from [get_ports cfg_rst_n]
# The synchronizer takes cfg_rst_n at any time, so there is no hold check on it.
set_false_path -hold -from [get_ports cfg_rst_n]
