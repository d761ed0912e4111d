# KIT
export PLATFORM_DIR  := $(FLOW_HOME)/platforms/sky130hd
export SC_DIR        := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
export SRAM_DIR      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export TECH_LEF      := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF        := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export LIB_SLOW      := $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST      := $(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export LIB_TYPICAL   := $(SC_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export SRAM_MASTER   := sky130_sram_2kbyte_1rw1r_32x512_8
export SRAM_LEF      := $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
export SRAM_LIB      := $(SRAM_DIR)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
export RC_TCL        := $(PLATFORM_DIR)/setRC.tcl
export DONT_USE_CELLS := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
export TIE_CELL      := sky130_fd_sc_hd__conb_1
export TAP_CELL      := sky130_fd_sc_hd__tapvpwrvgnd_1
export THREADS       := 8
# Revision B's ECO runs beside release 1.1's rebuild, in the cores that it leaves.
export REVB_THREADS  := 7

# SYNTHESIS
export DESIGN        := nerine_ccs
export LANES         ?= 4
export CLOCK_PERIOD_PS := 12500
# Flops map to dfxtp, dfrtp and dfstp only, whose scan twins keep their pins.
export FLOP_DONT_USE := sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* \
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__df?bp_* sky130_fd_sc_hd__dfrtn_*

# FLOORPLAN
export CORE_UTILIZATION := 0.45
# fixed at RTL freeze: die 3,459.84 x 1,729.92 um
export CORE_HEIGHT   := 1708.16
export UTILIZATION_TOLERANCE := 0.01
# taps, scan, clock tree and repair buffers over the synthesized cell area
export CELL_AREA_GROWTH := 0.25
export ASPECT_RATIO  := 2.0
export DIE_MARGIN    := 10
export BAND_SHARE    := 0.25
export BAND_COUNT    := 5
export SOUTH_CHANNEL := 40
export ROW_CHANNEL   := 60
export MACRO_HALO    := 2
export TAP_DISTANCE  := 14
export STRAP_PITCH   := 60
export MET5_PITCH    := 60
export NORTH_PIN_PITCH := 4
export WEST_PIN_PITCH := 3
export CENTRE_GAP    := 40
export LANE_GAP      := 10

# PLACEMENT
export SIGNAL_LAYERS := met1-met4
export CLOCK_LAYERS  := met3-met4
export PAD_SIGNAL_PINS := 5
export PLACE_DENSITY := 0.50
export HOLD_MARGIN   := 0.05
export SCAN_PORT_BUFFER := sky130_fd_sc_hd__buf_4
# drivers beside the SRAM pins and the largest load each takes (pF), a quarter
# of its Liberty limit at ss; buf_2 loads the long net less than buf_1 would
export SRAM_PIN_BUFFERS := sky130_fd_sc_hd__buf_2 0.050 sky130_fd_sc_hd__buf_4 0.088 \
  sky130_fd_sc_hd__buf_6 0.124 sky130_fd_sc_hd__buf_8 1.0

# CLOCK TREE AND ROUTING
export SHIFT_SDC_FILE := constraints/shift.sdc
export CTS_ROOT_BUFFER := sky130_fd_sc_hd__clkbuf_16
# designed top: trunk repeaters from the port buffer, then an H-tree split
# along the longer side until a tap covers at most CTS_TAP_SPAN square (um)
export CTS_TOP_BUFFER := sky130_fd_sc_hd__clkbuf_16
export CTS_TRUNK_SPAN := 900
export CTS_TAP_SPAN  := 360
# leaves: drive 8 and up, worst clock pin slew at ss; 0.25 gave up to 169 ps
# at tt on routed parasitics (r09), against the limit of 150
export CTS_BUFFERS   := sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_LEAF_SLEW := 0.20
export CTS_CLUSTER_SIZE := 30
export CTS_CLUSTER_DIAMETER := 60
# leaf balancing, ns at ss with their wire: a delay cell for the bulk, whose
# ss to ff ratio (2.9) is the tree's (2.8), and a clock buffer for the rest
export CTS_DELAY_BUFFER := sky130_fd_sc_hd__clkdlybuf4s25_1
export CTS_DELAY_STEP := 0.6
export CTS_TRIM_BUFFER := sky130_fd_sc_hd__clkbuf_8
export CTS_TRIM_STEP := 0.25
# the 95th percentile left the latest port register 0.596 ns after the port
# registers' mean at ss (r09, limit 0.5)
export CTS_BALANCE_QUANTILE := 0.99
# clock wires are split above this length (um) once the SRAM branch is in
export CTS_MAX_WIRE  := 1000
# global route: capacity taken off each layer, and the gate before detailed
# routing (ns at ss for setup, at ff for hold)
export GRT_ADJUSTMENT := met1 0.25 met2 0.2 met3 0.0 met4 0.0
export GRT_CONGESTION_ITERATIONS := 100
export GRT_SETUP_FLOOR := -0.1
export GRT_HOLD_FLOOR := -0.02
# slew and load repair on global routes, percent below the limit: the worst
# SRAM net of r06 routed 12.4% longer than its guide, and slew grows with
# the square of the length, load with the length
export REPAIR_SLEW_MARGIN := 21
export REPAIR_CAP_MARGIN := 11
# longest wire between buffers in the repair at global route and in the ECO
# (um): r10's slew misses at ss were nets of 1.1 to 1.7 mm routed on met1
# and met2
export REPAIR_MAX_WIRE := 700
export ANTENNA_DIODE := sky130_fd_sc_hd__diode_2
export ANTENNA_ITERATIONS := 5
# 99th percentile of routed over guide length per layer on runs over 100 um
# in r06: 1.25 on met3, at most 1.05 on the other layers
export ANTENNA_MARGIN := 20
# rounds of diodes for the clock trunks in their own route (flow/route_trunks.py);
# one round left 1 of 8 trunk nets over the ratio on r17's global route
export TRUNK_ANTENNA_ROUNDS := 3
# iterations of the trunk route: on r17's global route its markers stood at 3
# from iteration 6 on, and in an ECO round the markers between held nets
# cannot be mended there (r19 trial: 30 iterations over 20 minutes)
export TRUNK_DRT_END_ITERATION := 10
# trunk route sessions of an ECO round: each pin without access point stops
# one and is held back in the next (one such pin in r19)
export TRUNK_ECO_TRIES := 3
# the count stood at about 700 from iteration 20 on (run r04)
export DRT_END_ITERATION := 30
# met4 blockage outside the SRAM's long sides during detailed route: width,
# and the opening either side of each connected pin's centre (um)
export EDGE_FENCE_WIDTH := 0.45
export EDGE_FENCE_GAP := 0.5
# ECO: route sessions, each after a net without pin access lost its wire
export ECO_ROUTE_TRIES := 4
# ECO repair margins on extracted parasitics, in percent below the limit,
# because the new ECO wires pushed r10 nets at 0.95 to 1.0 ns over the limit
export ECO_SLEW_MARGIN := 10
export ECO_CAP_MARGIN := 10
# routed clock slew at ss above which a clock net's loads are split (ns)
export ECO_CLOCK_SLEW := 0.75
# the same at a flip-flop clock pin, whose limit is 150 ps at tt: on r17's
# final database ss over tt ran 1.50 to 1.72 on register clock pins, so
# 150 ps at tt is about 0.26 ns at ss, taken here with a margin
export ECO_REG_CLOCK_SLEW := 0.24
# one antenna round left 3 nets in r10
export ECO_ANTENNA_ROUNDS := 3
# ECO: rounds of repair and route at most; a later round repairs the nets
# that the router laid longer beside the cells of the round before (r13: 25
# slew pins at ss after one round; on r13's database a second and third
# round left 15 and then 0, and a fourth found nothing to repair)
export ECO_ROUNDS := 4
# ECO: buffer put beside the driver of a net that repair_design leaves over
# the slew limit (a routed detour that its Steiner estimate does not see)
export ECO_DETOUR_BUFFER := sky130_fd_sc_hd__buf_8
# Revision B's ECO: global routes of the inserted cones at most, each after
# the first with placement blockages over the tiles that overflowed before
# (flow/revb_insert.py)
export REVB_CONGESTION_ROUNDS := 4
export FILL_CELLS    := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# FINISH AND HAND-OFF
# OpenRCX rules for the slow corner (max RC) and the fast corner (min RC)
export RCX_MAX       := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_MIN       := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
# nominal rules for the typical view of the hand-off
export RCX_NOM       := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
# The kit's cell GDS. The platform's copy holds every shape of inv_2, nor2_2, nand2_2 and conb_1 twice.
export SC_GDS        := $(SC_DIR)/gds/sky130_fd_sc_hd.gds
export SRAM_GDS      := $(SRAM_DIR)/gds/$(SRAM_MASTER).gds
export KLAYOUT_MAP   := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
