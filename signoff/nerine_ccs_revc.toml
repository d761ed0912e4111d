include = ["signoff/nerine_ccs.limits.toml", "signoff/nerine_ccs_common.toml", "signoff/nerine_ccs_revc_removed.toml"]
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

# FROZEN DESIGN
# Revision C is an ECO on release 1.2's final database (5_start.odb is a copy
# of build/revb/flow/6_final.odb). The removed cells and the new register are
# listed in nerine_ccs_revc_removed.toml.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "Revision C replaces the combinational cones of the load step's FREE and SETTLE2 bits and of bit 0 of the sample state, so the cells of those cones that nothing else loads are removed, and adds the abandoned-load flag, a scan flip-flop on an existing clk_sample leaf net, which the clock tree comparison lists as an added sink; every other register, port and clock tree cell stays in place"

# ECO GOALS
# Set from the netlist difference of the frozen database (flow/revc_insert.py's
# report), before the first detailed route.
# Removed: the 3 cells of release 1.2's cones that nothing else loads.
[[goal]]
figure = "cells_removed"
min = 3
max = 3

# Added: the 25 cells of revision C's synthesized cones and the flag's
# flip-flop, and at most one repair or hold buffer for each of the 47 nets
# that the insertion routes again.
[[goal]]
figure = "cells_added"
min = 26
max = 73

[[goal]]
figure = "cells_moved"
max = 0

# Rerouted: each removed net, each new net and each kept net whose wire
# differs. The 47 nets that the insertion routes again, at most 73 nets of
# repair buffers (one for each added cell allowed above) and an allowance of
# 80 kept nets that the router lays again around them. A trial of the same
# insertion on release 1.1's final database counted 87.
[[goal]]
figure = "nets_rerouted"
max = 200

# HAND-OFF VIEWS
# Revision C changes no port, pin or blockage, so its abstract is release
# 1.1's but for the first line (make revc checks the rest against
# handoff/nerine_ccs.lef).
[[rebuilt]]
committed = "handoff/revc/nerine_ccs.lef"
built = "build/revc/handoff/nerine_ccs.lef"

[[rebuilt]]
committed = "handoff/revc/nerine_ccs_*.lib"
built = "build/revc/handoff/nerine_ccs_*.lib"

# FAULTS
# Each build patches revision C's copy in build/revc/src, written by
# revc/sources.sh.
[[fault]]
name = "revb_quantizer_ties_down"
build = "patch -p1 -d build/revc/src --fuzz=0 < tests/faults/revb_quantizer_ties_down.patch"
fails = "bench:run/test=arith"

[[fault]]
name = "revb_rescale_ties_up"
build = "patch -p1 -d build/revc/src --fuzz=0 < tests/faults/revb_rescale_ties_up.patch"
fails = "bench:run/test=arith"

# The flag decides only where ENABLE is set again well before the first settle
# cycle, which the enable run's reloads without waiting do; in the freset run
# and the one-cycle ENABLE the new ENABLE crosses with the grant's fall.
[[fault]]
name = "revc_flag_not_held"
build = "patch -p1 -d build/revc/src --fuzz=0 < tests/faults/revc_flag_not_held.patch"
fails = "bench:run/test=enable"

[[fault]]
name = "revc_settle_ignores_flag"
build = "patch -p1 -d build/revc/src --fuzz=0 < tests/faults/revc_settle_ignores_flag.patch"
fails = "bench:run/test=enable"
