include = ["signoff/rangeley_eia.limits.toml", "signoff/coverage.toml", "signoff/rangeley_eia.common.toml"]
design = "$design_json"
patience = 3

# The patched copy of the RTL and bench, and its synthesis by the frozen flow
[vars]
design_json = "build/revision/design.json"

[files]
synth = "build/revision/synth/1_synth.v"
odb = "build/revision/eco.odb"
gds = "build/revision/eco.gds"

# A metal revision: the cells, fill and taps of the spares database stay
# where they are, and the ECO routes only its own nets below M5.
[frozen]
start = "build/spares/eco.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]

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
