include = ["signoff/nerine_ccs.limits.toml", "signoff/nerine_ccs_common.toml"]
design = "design.json"

[vars]
layout = "build/flow/6_final"

[files]
synth = "build/synth/nerine_ccs.v"
odb = "$layout.odb"
gds = "$layout.gds"

# The SRAM's run-time LEF, with antenna gate areas (flow/views.py)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# HAND-OFF VIEWS
# Committed copies of the abstract and the Liberty views; make handoff rebuilds them from the
# final database.
[[rebuilt]]
committed = "handoff/nerine_ccs.lef"
built = "build/handoff/nerine_ccs.lef"

[[rebuilt]]
committed = "handoff/nerine_ccs_*.lib"
built = "build/handoff/nerine_ccs_*.lib"
