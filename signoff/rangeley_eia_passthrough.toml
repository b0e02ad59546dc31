include = ["signoff/rangeley_eia.limits.toml", "signoff/coverage.toml", "signoff/rangeley_eia.common.toml"]
name = "rangeley_eia_passthrough"
design = "$design_json"
patience = 3

# The revision database's power on the passthrough run: traffic on all four
# lanes with link errors, no capture armed and no injection. It is run with
# --only power,ir and judges nothing else.
[vars]
design_json = "build/revision/design.json"

[files]
synth = "build/revision/synth/1_synth.v"
odb = "build/revision/eco.odb"
gds = "build/revision/eco.gds"

[power]
workload = "test=passthrough"
