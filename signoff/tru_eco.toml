name = "tru_eco"
include = ["signoff/tru.limits.toml", "signoff/tru_eco.flow.toml"]
design = "designs/tru_eco.json"

[[macro]]
name = "fakeram7_64x256"
model = "sim/fakeram7_64x256.sv"

[[macro]]
name = "fakeram7_128x64"
model = "sim/fakeram7_128x64.sv"

[[macro]]
name = "fakeram_256x64"
model = "sim/fakeram_256x64.sv"
