# Sign-off configuration of the flat block; the limits come from the specification's locked file
include = "signoff/lenana_txf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/lenana_txf/synth/lenana_txf.v"
def = "build/lenana_txf/final/lenana_txf.def"
gds = "build/lenana_txf/final/lenana_txf.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
