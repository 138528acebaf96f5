# Sign-off configuration shared by both speed grades of the flat block, included by each grade's own file
patience = 3

# core_clk and cfg_clk come from one PLL, 2:1 with aligned rising edges, and their paths are timed
related_clocks = [["core_clk", "cfg_clk"]]

# macros: the kit's views, with behavioural models of our own
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[power]
workload = "test=workload"

# port budgets that the locked limits leave open
# The scan ports and the functional ports in shift have no budget in the specification. These state the
# values that the SDC gives them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "fec_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

[[timing.port]]
name = "lane_data*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "lane_ctl*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "lane_valid*"
modes = ["shift"]
output_ns = [0.0, 0.4]

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Each raw reset goes only into the first stage of its own two-flop synchronizer (txf_reset_sync), clocked in its domain, which asserts and releases on that clock."

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the functional flops after the floorplan and are stitched into 16 chains after global placement. The RTL has the scan ports, with scan_out tied low."

# structure
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "The slave answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "The register map ignores the two low address bits, as AXI4-Lite allows for a 32-bit slave"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes between the core and configuration clock branches, so shift keeps its hold margin"

# coverage
[[coverage.exclude]]
module = "txf_sequencer"
text = ["end else if (w_move) begin"]
reason = "Unreachable. When generating is 0 the reset arm clears w_valid first. While generating, the four-entry schedule queue is never empty, because Start lasts at least two cycles, so the queue holds an entry with a read in flight when Run begins, and after that at most one entry is popped a cycle while a read is issued in every cycle in which the queue and the reads in flight hold fewer than four. head_valid is therefore 1, and w_move (w_valid and b_take) also makes w_load true, which takes the first arm."

[[coverage.exclude]]
module = "txf_sequencer"
text = ["end else if (tok_fire) begin"]
reason = "Unreachable. While generating, w_valid never falls, since its only other clearing arm is the w_move arm above, and tok_valid is set only by w_move, so a token that fires always has a word in W behind it and w_move takes the first arm. When generating is 0 the reset arm clears tok_valid first."

[[coverage.exclude]]
module = "txf_crossbar"
text = ["if (in_window) begin"]
reason = "The else arm needs more pilots below slot s than ceil(s / 8), which is MostSkip. Pilots are at least the densest pitch of 8 apart, since PILOT_PITCH refuses 1 to 7 with SLVERR (the sequencer asserts the same in Run), so x1_skip never exceeds MostSkip. Only the power-up contents of datapath registers, which have no reset, could reach it, in cycles with no valid word."

[[coverage.exclude]]
module = "txf_slot_select"
text = ["if (m < most_pilots(128)) begin"]
reason = "most_pilots(128) is 16 at XBAR_WINDOW 19, whose densest pitch is 8, so the test holds for every m from 0 to 15. The else arm only has an effect for a window below 19, where the densest pitch is above 8."
