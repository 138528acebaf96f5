# Sign-off configuration of the 1.125 GHz grade of the flat block (release 1.0); the limits come from the specification's locked file
include = ["signoff/lenana_txf.limits.toml", "signoff/common.toml"]
design = "design.json"

# the final views, those of the metal change on the base; -D final=FOLDER points a run at a saved copy
[vars]
final = "build/lenana_txf/metal/final"
synthesized = "build/lenana_txf/metal/synth/lenana_txf.v"

[files]
synth = "$synthesized"
def = "$final/lenana_txf.def"
gds = "$final/lenana_txf.gds"

# Release 1.3 changes metal and vias alone on release 1.2's base layers, whose final DEF the flow
# checks first. The change draws on M1 to M3 and vias V1 and V2 only.
[frozen]
start = "build/lenana_txf/final/lenana_txf.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# modes, with the grade's core_clk period in ps for the constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "888.9" }
