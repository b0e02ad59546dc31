include = ["signoff/rangeley_eia.limits.toml", "signoff/coverage.toml", "signoff/rangeley_eia.common.toml"]
name = "rangeley_eia_bench"
design = "$design_json"
patience = 3

# The bench alone, on a design.json of a copy of the RTL and testbench with
# runs of its own choice. It is run with --only design,bench and judges
# nothing else.
[vars]
design_json = "build/restart_bench/design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[power]
workload = "test=workload"
