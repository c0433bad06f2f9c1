include = ["signoff/kinneret_eft.limits.toml", "signoff/power_sources.toml", "signoff/kinneret_eft.common.toml"]
design = "design.json"

[files]
synth = "build/synth/kinneret_eft.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# GENERATED FILES
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/power_sources.toml"

[[rebuilt]]
committed = "handoff/chain_order.tsv"
built = "build/flow/chain_order.tsv"

[[rebuilt]]
committed = "handoff/spares.tsv"
built = "build/flow/spares.tsv"

