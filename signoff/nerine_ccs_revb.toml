include = ["signoff/nerine_ccs.limits.toml", "signoff/nerine_ccs_common.toml", "signoff/nerine_ccs_revb_removed.toml"]
name = "nerine_ccs_revb"
design = "build/revb/src/design.json"

[vars]
layout = "build/revb/flow/6_final"
start = "build/revb/flow/5_start.odb"

[files]
synth = "build/revb/synth/nerine_ccs.v"
odb = "$layout.odb"
gds = "$layout.gds"

# The SRAM's run-time LEF, with antenna gate areas (flow/views.py)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/revb/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# FROZEN DESIGN
# Revision B is an ECO on release 1.1's final database (5_start.odb is unpacked
# from release/1.1). The removed cells are listed in nerine_ccs_revb_removed.toml.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "Revision B replaces the combinational cones of the quantizer's mantissa rounding (28 word bits) and of each lane's rescale (14 rec_data bits a lane) with round half to even, so those cones' cells, their repair buffers and the antenna diodes on their nets are removed (the diodes are physical cells, which frozen does not compare); every register, port and clock tree cell stays in place"

# ECO GOALS
# Set from the netlist difference of the frozen database (revision B's
# diff report, flow/revb_insert.py), before the first ECO run.
# Removed: the 2,318 cells of release 1.1's cones. The 71 antenna diodes on
# their nets go too, but as physical cells they are not counted.
[[goal]]
figure = "cells_removed"
min = 2318
max = 2318

# Added: the 2,717 cells of revision B's synthesized cones, and up to 283
# repair and hold buffers, which is more than three for each of the 84
# endpoints. Release 1.1's own repair added 17 cells to these cones.
[[goal]]
figure = "cells_added"
min = 2717
max = 3000

[[goal]]
figure = "cells_moved"
max = 0

# Rerouted: the figure counts each removed net, each new net and each kept
# net whose wire differs. From the netlist difference: the 2,318 nets that
# the removed cells drive, at most 3,000 new nets (one for each added cell,
# as above) and the 196 register and port nets at the cones' inputs, which
# lose their wire. To that an allowance of 1,000 kept nets that the router
# lays again around the new wires: a third of the 2,932 nets that it routes
# (release 1.1's first ECO round moved 667 beside 220 nets routed again).
# The first setting, 3,250, counted only the nets whose connections change;
# a run of frozen and goals alone on a trial's round 0 (5,924) showed what
# the figure counts, before revision B's first sign-off run.
[[goal]]
figure = "nets_rerouted"
max = 6500

# HAND-OFF VIEWS
# Revision B changes no port, pin or blockage, so its abstract is release
# 1.1's but for the first line, which names the database it was written from
# (make revb checks the rest against handoff/nerine_ccs.lef).
[[rebuilt]]
committed = "handoff/revb/nerine_ccs.lef"
built = "build/revb/handoff/nerine_ccs.lef"

[[rebuilt]]
committed = "handoff/revb/nerine_ccs_*.lib"
built = "build/revb/handoff/nerine_ccs_*.lib"

# FAULTS
# Each build patches revision B's copy in build/revb/src, written by eco/sources.sh,
# because rtl/ holds release 1.1 and must stay as released.
[[fault]]
name = "revb_quantizer_ties_down"
build = "patch -p1 -d build/revb/src --fuzz=0 < tests/faults/revb_quantizer_ties_down.patch"
fails = "bench:run/test=arith"

[[fault]]
name = "revb_quantizer_ties_up"
build = "patch -p1 -d build/revb/src --fuzz=0 < tests/faults/revb_quantizer_ties_up.patch"
fails = "bench:run/test=arith"

[[fault]]
name = "revb_quantizer_sticky_short"
build = "patch -p1 -d build/revb/src --fuzz=0 < tests/faults/revb_quantizer_sticky_short.patch"
fails = "bench:run/test=arith"

[[fault]]
name = "revb_rescale_ties_down"
build = "patch -p1 -d build/revb/src --fuzz=0 < tests/faults/revb_rescale_ties_down.patch"
fails = "bench:run/test=arith"

[[fault]]
name = "revb_rescale_ties_up"
build = "patch -p1 -d build/revb/src --fuzz=0 < tests/faults/revb_rescale_ties_up.patch"
fails = "bench:run/test=arith"

[[fault]]
name = "revb_rescale_sticky_short"
build = "patch -p1 -d build/revb/src --fuzz=0 < tests/faults/revb_rescale_sticky_short.patch"
fails = "bench:run/test=arith"
