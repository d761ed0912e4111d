include = ["signoff/nerine_ccs.limits.toml", "signoff/nerine_ccs_common.toml"]
name = "nerine_ccs_revc"
design = "build/revc/src/design.json"

[vars]
layout = "build/revc/flow/6_final"
start = "build/revc/flow/5_start.odb"

[files]
synth = "build/revc/synth/nerine_ccs.v"
odb = "$layout.odb"
gds = "$layout.gds"

# The SRAM's run-time LEF, with antenna gate areas (flow/views.py)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/revc/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
