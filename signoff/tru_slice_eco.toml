name = "tru_slice_eco"
include = ["signoff/tru_slice.limits.toml", "signoff/tru_slice_eco.flow.toml"]
design = "designs/tru_slice_eco.json"

[[macro]]
name = "fakeram7_64x256"
model = "sim/fakeram7_64x256.sv"

[[macro]]
name = "fakeram7_128x64"
model = "sim/fakeram7_128x64.sv"

# the top's feedback cache, for the bench that tests the slice in place
[[macro]]
name = "fakeram_256x64"
model = "sim/fakeram_256x64.sv"
