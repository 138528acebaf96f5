# Sign-off configuration of the register-file derivative of the flat block (release 2.2), the 1.125 GHz block with its training, schedule and pilot stores on register files and narrow SRAMs, on base-layer set 4; the limits come from the specification's locked file
include = ["signoff/lenana_txf_regfile.limits.toml", "signoff/common.toml"]
design = "design_regfile.json"

# the derivative's own macros, with behavioural models of our own; the other levels' macros stand in
# the common file, and the design description lists them as well, since the wrappers name them in
# the branch that the derivative does not build
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# final views
# The derivative is laid out whole from the current RTL, on base-layer set 4 with no metal change on top.
# -D final=FOLDER points a run at a saved copy.
[vars]
final = "build/lenana_txf_regfile/final"
synthesized = "build/lenana_txf_regfile/synth/lenana_txf.v"

[files]
synth = "$synthesized"
def = "$final/lenana_txf.def"
gds = "$final/lenana_txf.gds"

# modes, with the grade's core_clk period in ps for the constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "888.9" }
