# Lenana-TXF, register-file derivative: the specification's limits for the flat block.
# The 1.125 GHz block with the training, schedule and pilot stores on other macros: training on
# 64x64 register files, schedule on a 128x64 register file, pilot on two 256x32 SRAMs. Same
# function, clocks, modes, pins and edges, keep-out rule and layers; its own outline and base-layer set.

kind = "block"
kit = "asap7"
# planned 48,000 placed cells; ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 2

# clocks, functional mode
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

# clocks, scan shift at 200 MHz on the core clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# FEC input and ready
[[timing.port]]
name = "fec_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# AXI4-Lite, on cfg_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

# lanes: valid 280 ps before and after each lane clock's rising edge
[[timing.port]]
name = "lane_data*"
modes = ["func"]
output_ns = [-0.28, 0.28]
against = "pin"

[[timing.port]]
name = "lane_ctl*"
modes = ["func"]
output_ns = [-0.28, 0.28]
against = "pin"

[[timing.port]]
name = "lane_valid*"
modes = ["func"]
output_ns = [-0.28, 0.28]
against = "pin"

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# per-macro power for drop analysis: 64x64 and 128x64 as the 1.125 GHz block's,
# each 256x32 half of the pilot store's 1.8 mW
[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram7_256x32 = 0.9

# one 128-slot word per cycle, from the workload run's FIGURE line
[[goal]]
figure = "bench_lane_words_per_kcycle"
min = 1000

# power at TT on the whole workload run, as the 1.125 GHz grade
[[goal]]
figure = "power_mw"
max = 88.0
