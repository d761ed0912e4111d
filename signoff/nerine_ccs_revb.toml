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

# FROZEN DESIGN
# Revision B is an ECO on release 1.1's final database (5_start.odb is a copy
# of it). The removed cells are listed in nerine_ccs_revb_removed.toml.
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

# Rerouted: the nets whose connections the insertion changes (about 2,930,
# the cones' own nets and 196 register and port nets at their inputs), and
# a tenth more for the repair rounds' buffers.
[[goal]]
figure = "nets_rerouted"
max = 3250

# HAND-OFF VIEWS
# Revision B changes no port, pin or blockage, so its abstract is release
# 1.1's.
[[rebuilt]]
committed = "handoff/nerine_ccs.lef"
built = "build/revb/handoff/nerine_ccs.lef"
