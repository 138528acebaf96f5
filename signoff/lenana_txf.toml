# Sign-off configuration of the flat block; the limits come from the specification's locked file
include = "signoff/lenana_txf.limits.toml"
design = "design.json"
patience = 3

# core_clk and cfg_clk come from one PLL, 2:1 with aligned rising edges, and their paths are timed
related_clocks = [["core_clk", "cfg_clk"]]

# the final views; -D final=FOLDER points a run at a saved copy
[vars]
final = "build/lenana_txf/final"
synthesized = "build/lenana_txf/synth/lenana_txf.v"

[files]
synth = "$synthesized"
def = "$final/lenana_txf.def"
gds = "$final/lenana_txf.gds"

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

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
