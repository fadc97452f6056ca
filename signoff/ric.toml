# Amboseli-RIC sign-off configuration
include = "signoff/ric.limits.toml"
design = "design.json"

[files]
synth = "build/ric/1_synth.v"
odb = "build/ric/6_final.odb"
gds = "build/ric/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ric.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ric.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# own models: a write replaces the word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]
