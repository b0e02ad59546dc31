include = ["signoff/rangeley_eia.limits.toml", "signoff/coverage.toml", "signoff/rangeley_eia.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/spares/eco.odb"
gds = "build/spares/eco.gds"

# The spares go into the hold ECO's database as make rebuilds it. Fill makes
# way for them and is physical only. The spare flops are new sinks on leaf
# nets of the clock trees, and are the only exception.
[frozen]
start = "build/eco/eco.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_g*"]
reason = "spare flops are clocked from the nearest leaf net so that a metal-only fix rewires only D and QN"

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
