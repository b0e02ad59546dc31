include = ["signoff/rangeley_eia.limits.toml", "signoff/coverage.toml", "signoff/rangeley_eia.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/eco/eco.odb"
gds = "build/eco/eco.gds"

# The ECO starts from the release database that make rebuilds. Delay cells
# (eco_hold_*) are added on the short hold endpoints, and the fill cells
# around them (FILLER_*) make way and are laid again.
[frozen]
start = "build/flow/final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["*eco_hold_*", "FILLER_*"]
reason = "eco_hold_* are the ECO's delay cells, which are new and placed where fill stood; FILLER_* are fill and decap cells, which carry no signal and are removed and laid again around the new cells"

# The block's hold margin for flat timing at the chip
[[goal]]
figure = "hold_slack_ns"
min = 0.010
