include = "signoff/kinneret_eft.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kinneret_eft.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MACROS

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
