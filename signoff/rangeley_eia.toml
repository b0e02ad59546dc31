include = ["signoff/rangeley_eia.limits.toml", "signoff/coverage.toml", "signoff/rangeley_eia.common.toml"]
design = "design.json"
# About 100,000 cells flat: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Release 3.0's power goal on the workload run (gen4, TT)
[[goal]]
figure = "power_mw"
max = 125

[power]
workload = "test=workload"
