include = ["signoff/rangeley_eia.limits.toml", "signoff/coverage.toml", "signoff/rangeley_eia.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/eco/eco.odb"
gds = "build/eco/eco.gds"

# The ECO starts from the release database that make rebuilds. Its delay
# cells are new, so they are not among the start's cells that placement
# compares, and the fill that makes way for them is physical only, so nothing
# needs to be excepted.
[frozen]
start = "build/flow/final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The block's hold margin for flat timing at the chip
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Release 3.0's power goal on the workload run (gen4, TT)
[[goal]]
figure = "power_mw"
max = 125

[power]
workload = "test=workload"
