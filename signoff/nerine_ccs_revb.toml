include = ["signoff/nerine_ccs.limits.toml", "signoff/nerine_ccs_common.toml"]
name = "nerine_ccs_revb"
design = "build/revb/src/design.json"

[vars]
layout = "build/revb/flow/6_final"

[files]
synth = "build/revb/synth/nerine_ccs.v"
odb = "$layout.odb"
gds = "$layout.gds"
