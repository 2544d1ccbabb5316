# release 1.1: the functional ECO on release 1.0's final database, under the same limits
include = ["signoff/drumlin_rqp.limits.toml", "signoff/drumlin_rqp.design.toml"]
design = "build/eco1/src/design.json"
patience = 4

[vars]
eco = "build/eco1"

[files]
synth = "$eco/flow/synth/drumlin_rqp.v"
odb = "$eco/final/drumlin_rqp.odb"
gds = "$eco/final/drumlin_rqp.gds"

[frozen]
start = "$eco/start/drumlin_rqp.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
