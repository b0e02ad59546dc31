include = ["signoff/rangeley_eia.limits.toml", "signoff/coverage.toml", "signoff/rangeley_eia.common.toml"]
design = "design.json"
patience = 3

# A metal-only change on a copy of the spares database, checked with frozen
# alone: it is a trial, not a release.
[files]
synth = "build/flow/1_synth.v"
odb = "build/spares_trial/trial.odb"
gds = "build/spares/eco.gds"

[frozen]
start = "build/spares/eco.odb"
keep = ["base_layers", "pins", "outline"]

# Power on the workload run (gen4, TT)
[power]
workload = "test=workload"
