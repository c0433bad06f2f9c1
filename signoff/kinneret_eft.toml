include = ["signoff/kinneret_eft.limits.toml", "signoff/power_sources.toml", "signoff/kinneret_eft.common.toml"]
design = "design.json"

# The constraint audit of the shift mode at the slow corner ran past the sign-off command's
# 60-minute time-out in run 49, beside other runs; every tool gets twice the time.
patience = 2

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


# THROUGHPUT AT ONE PATCH
# The workload's lane figure comes from tracks on many patches. The rate run loads one track per
# lane on one patch at the smallest batch, where one slot closes a batch every 32 cycles, and
# prints the same figure, so its lowest value over the runs is held to the same bar.
[[goal]]
figure = "bench_min_lane_updates_per_kcycle"
min = 500
