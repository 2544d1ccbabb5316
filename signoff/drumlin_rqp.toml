include = ["signoff/drumlin_rqp.limits.toml", "signoff/drumlin_rqp.design.toml"]
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/drumlin_rqp.v"
odb = "$flow/final/drumlin_rqp.odb"
gds = "$flow/final/drumlin_rqp.gds"

