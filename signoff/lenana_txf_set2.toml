# Stand-in for the function checks of the 1.125 GHz grade. The held mixed case records the INFO of
# base-layer set 1, so its replay fails on set 2. This description is the grade's own with that one
# run replaying the same case made for set 2 (tests/cases/mixed_set2_*), written by make function-set2.
include = ["signoff/lenana_txf.limits.toml", "signoff/common.toml"]
name = "lenana_txf_set2"
design = "build/lenana_txf/set2/design.json"

[vars]
final = "build/lenana_txf/final"
synthesized = "build/lenana_txf/synth/lenana_txf.v"

[files]
synth = "$synthesized"
def = "$final/lenana_txf.def"
gds = "$final/lenana_txf.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "888.9" }
