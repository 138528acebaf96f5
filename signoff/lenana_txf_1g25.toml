# Sign-off configuration of the 1.25 GHz grade of the flat block; the limits come from the specification's locked file
include = ["signoff/lenana_txf_1g25.limits.toml", "signoff/common.toml"]
design = "design_1g25.json"

# final views
# Release 2.0 is on new base layers, laid out whole from the current RTL with no metal change on top.
# -D final=FOLDER points a run at a saved copy.
[vars]
final = "build/lenana_txf_1g25/final"
synthesized = "build/lenana_txf_1g25/synth/lenana_txf.v"

[files]
synth = "$synthesized"
def = "$final/lenana_txf.def"
gds = "$final/lenana_txf.gds"

# modes, with the grade's core_clk period in ps for the constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "800" }
