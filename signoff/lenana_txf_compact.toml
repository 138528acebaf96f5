# Sign-off configuration of the compact derivative of the flat block (release 2.1), the 1.125 GHz block in a smaller outline on base-layer set 3; the limits come from the specification's locked file
include = ["signoff/lenana_txf_compact.limits.toml", "signoff/common.toml"]
design = "design_compact.json"

# final views
# The derivative is laid out whole from the current RTL, on base-layer set 3 with no metal change on top.
# -D final=FOLDER points a run at a saved copy.
[vars]
final = "build/lenana_txf_compact/final"
synthesized = "build/lenana_txf_compact/synth/lenana_txf.v"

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
