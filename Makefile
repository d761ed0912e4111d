SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# ---------------------------------------------------------------------------
# PHYSICAL DESIGN FLOW
# ---------------------------------------------------------------------------

include flow/config.mk

export SYNTH_DIR ?= build/synth
export FLOW_DIR  ?= build/flow
export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE  ?= constraints/func.sdc
export PIN_ORDER ?= doc/pin_order.csv

VIEWS := $(FLOW_DIR)/views
export SRAM_LEF_VIEW := $(VIEWS)/$(notdir $(SRAM_LEF))
export SRAM_LIB_VIEW := $(VIEWS)/$(notdir $(SRAM_LIB))

LOGS    := $(FLOW_DIR)/logs
STAMPS  := $(FLOW_DIR)/stamps
REPORTS := $(FLOW_DIR)/reports

# save_image renders without a display
export QT_QPA_PLATFORM := offscreen

OPENROAD    := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PY := openroad -python -no_init -no_splash

.PHONY: synth floorplan gpl place ci-flow check-floorplan check-wire-type flow-clean FORCE cts route eco finish handoff signoff
.NOTPARALLEL: synth floorplan gpl place ci-flow check-floorplan
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(FLOW_DIR)/1_floorplan.odb
gpl: $(FLOW_DIR)/2_1_gpl.odb
place: $(FLOW_DIR)/2_place.odb

# Stages rerun on content, never on dates: a stamp holds the hash of the
# stage's inputs and settings, and is rewritten only when that hash changes.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); sha256sum $(1) </dev/null; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS

SYNTH_SETTINGS := DESIGN LANES CLOCK_PERIOD_PS LIB_SLOW SRAM_LIB SRAM_MASTER DONT_USE_CELLS FLOP_DONT_USE TIE_CELL
SYNTH_SCRIPTS  := flow/synth.tcl flow/abc_delay.script flow/cell_count.py

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPTS),$(SYNTH_SETTINGS))

$(SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	python3 flow/cell_count.py --stat $(SYNTH_DIR)/stat.json --out $(SYNTH_DIR)/cell_count.rpt

# FLOORPLAN

FLOORPLAN_SETTINGS := DESIGN TECH_LEF SC_LEF SRAM_LEF SRAM_LIB SRAM_MASTER TAP_CELL PLATFORM_DIR \
  CORE_UTILIZATION CORE_HEIGHT CELL_AREA_GROWTH ASPECT_RATIO DIE_MARGIN BAND_SHARE BAND_COUNT SOUTH_CHANNEL \
  ROW_CHANNEL MACRO_HALO TAP_DISTANCE STRAP_PITCH MET5_PITCH NORTH_PIN_PITCH WEST_PIN_PITCH \
  CENTRE_GAP LANE_GAP
FLOORPLAN_SCRIPTS := flow/views.py flow/scan_replace.py flow/outline.py flow/place_macros.py \
  flow/place_pins.py flow/pdn.tcl flow/picture.tcl

$(STAMPS)/floorplan.sum: FORCE
	$(call stamp,$(FLOORPLAN_SCRIPTS) $(PIN_ORDER),$(FLOORPLAN_SETTINGS) PIN_ORDER)

$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sum $(SYNTH_DIR)/$(DESIGN).v
	@mkdir -p $(LOGS) $(REPORTS)
	python3 flow/views.py --out $(VIEWS) | tee $(LOGS)/1_0_views.log
	$(OPENROAD_PY) flow/scan_replace.py --netlist $(SYNTH_DIR)/$(DESIGN).v \
	  --out $(FLOW_DIR)/1_1_scan.odb --report $(REPORTS)/scan_replace.rpt 2>&1 | tee $(LOGS)/1_1_scan.log
	$(OPENROAD_PY) flow/outline.py --db $(FLOW_DIR)/1_1_scan.odb \
	  --out $(FLOW_DIR)/1_2_outline.odb --json $(FLOW_DIR)/outline.json 2>&1 | tee $(LOGS)/1_2_outline.log
	$(OPENROAD_PY) flow/place_macros.py --db $(FLOW_DIR)/1_2_outline.odb \
	  --out $(FLOW_DIR)/1_3_macros.odb --json $(FLOW_DIR)/macros.json 2>&1 | tee $(LOGS)/1_3_macros.log
	$(OPENROAD_PY) flow/place_pins.py --db $(FLOW_DIR)/1_3_macros.odb --pin-order $(PIN_ORDER) \
	  --out $(FLOW_DIR)/1_4_pins.odb 2>&1 | tee $(LOGS)/1_4_pins.log
	$(OPENROAD) -log $(LOGS)/1_5_pdn.log flow/pdn.tcl
	@printf 'floorplan: %s\n' "$$(cat $(FLOW_DIR)/outline.json | tr -d '\n ')"

# PLACEMENT

PLACE_SETTINGS := LIB_SLOW LIB_FAST RC_TCL PLACE_DENSITY HOLD_MARGIN SIGNAL_LAYERS CLOCK_LAYERS \
  DONT_USE_CELLS TIE_CELL PAD_SIGNAL_PINS SDC_FILE
PLACE_SCRIPTS := flow/corners.tcl flow/read_sdc.tcl flow/setup.tcl flow/reports.tcl flow/picture.tcl $(SDC_FILE)

$(STAMPS)/gpl.sum: FORCE
	$(call stamp,flow/gpl.tcl $(PLACE_SCRIPTS),$(PLACE_SETTINGS))

$(STAMPS)/place.sum: FORCE
	$(call stamp,flow/place.tcl flow/sram_pins.tcl $(PLACE_SCRIPTS),$(PLACE_SETTINGS) MACRO_HALO SRAM_PIN_BUFFERS SCAN_PORT_BUFFER)

$(FLOW_DIR)/2_1_gpl.odb: $(STAMPS)/gpl.sum $(FLOW_DIR)/1_floorplan.odb
	$(OPENROAD) -log $(LOGS)/2_1_gpl.log flow/gpl.tcl

$(STAMPS)/scan.sum: FORCE
	$(call stamp,flow/scan_stitch.py,TIE_CELL)

# Chains are stitched by location once global placement has placed the flops.
$(FLOW_DIR)/2_2_scan.odb: $(STAMPS)/scan.sum $(FLOW_DIR)/2_1_gpl.odb
	$(OPENROAD_PY) flow/scan_stitch.py --db $(FLOW_DIR)/2_1_gpl.odb --out $(FLOW_DIR)/2_2_scan.odb \
	  --report $(REPORTS)/scan_chains.rpt --json $(FLOW_DIR)/scan_chains.json 2>&1 | tee $(LOGS)/2_2_scan.log

$(FLOW_DIR)/2_place.odb: $(STAMPS)/place.sum $(FLOW_DIR)/2_2_scan.odb
	$(OPENROAD) -log $(LOGS)/2_3_place.log flow/place.tcl

# CHECKS

# Synthesis, floorplan and global placement of the whole design, then the
# checks that hold at global placement.
ci-flow: $(FLOW_DIR)/2_1_gpl.odb
	$(OPENROAD) -log $(LOGS)/ci_checks.log flow/ci_checks.tcl
	$(OPENROAD_PY) flow/check_floorplan.py --db $(FLOW_DIR)/2_1_gpl.odb --floorplanning \
	  --only outline,bands,keepouts,pins,macros,layers,supply

check-floorplan: $(FLOW_DIR)/2_place.odb
	$(OPENROAD_PY) flow/check_floorplan.py --db $(FLOW_DIR)/2_place.odb

# set_wire_type (flow/wire_type.tcl), which holds the clock trunks FIXED, on a
# small wire of its own.
check-wire-type:
	tests/wire_type/run.sh

flow-clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:

# BACK END

cts: $(FLOW_DIR)/3_cts.odb
route: $(FLOW_DIR)/4_route.odb $(REPORTS)/4_route_layers.rpt
eco: $(FLOW_DIR)/5_eco.odb $(REPORTS)/5_eco_clean.rpt
finish: $(FLOW_DIR)/6_final.gds $(REPORTS)/6_final_func_timing.rpt $(REPORTS)/6_final_shift_timing.rpt

BACK_END_SCRIPTS := flow/corners.tcl flow/read_sdc.tcl flow/setup.tcl flow/padding.tcl flow/reports.tcl \
  flow/finish_timing.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)

# Timing of one stage in one mode, both corners: STAGE, MODE, SDC, PARASITICS.
define mode_timing
	STAGE=$(1) MODE=$(2) SDC_FILE=$(3) PARASITICS=$(4) \
	  $(OPENROAD) -log $(LOGS)/$(1)_timing_$(2).log flow/finish_timing.tcl
endef

CTS_SETTINGS := LIB_SLOW LIB_FAST RC_TCL SIGNAL_LAYERS CLOCK_LAYERS DONT_USE_CELLS TIE_CELL \
  PAD_SIGNAL_PINS HOLD_MARGIN SDC_FILE SHIFT_SDC_FILE CTS_ROOT_BUFFER CTS_TOP_BUFFER CTS_TRUNK_SPAN \
  CTS_TAP_SPAN CTS_BUFFERS CTS_LEAF_SLEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_DELAY_BUFFER \
  CTS_DELAY_STEP CTS_TRIM_BUFFER CTS_TRIM_STEP CTS_BALANCE_QUANTILE CTS_MAX_WIRE

$(STAMPS)/cts.sum: FORCE
	$(call stamp,flow/cts.tcl flow/cts_bands.tcl flow/clock_top.tcl flow/clock_balance.tcl $(BACK_END_SCRIPTS),$(CTS_SETTINGS))

$(FLOW_DIR)/3_cts.odb: $(STAMPS)/cts.sum $(FLOW_DIR)/2_place.odb
	$(OPENROAD) -log $(LOGS)/3_1_cts.log flow/cts.tcl
	$(call mode_timing,3_cts,func,$(SDC_FILE),placement)
	$(call mode_timing,3_cts,shift,$(SHIFT_SDC_FILE),placement)

GRT_SETTINGS := $(CTS_SETTINGS) GRT_ADJUSTMENT GRT_CONGESTION_ITERATIONS GRT_SETUP_FLOOR GRT_HOLD_FLOOR \
  ANTENNA_DIODE ANTENNA_ITERATIONS ANTENNA_MARGIN REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN REPAIR_MAX_WIRE
ROUTE_SETTINGS := $(GRT_SETTINGS) DRT_END_ITERATION EDGE_FENCE_WIDTH EDGE_FENCE_GAP FILL_CELLS

$(STAMPS)/grt.sum: FORCE
	$(call stamp,flow/route.tcl flow/cts_bands.tcl flow/clock_balance.tcl $(BACK_END_SCRIPTS),$(GRT_SETTINGS))

$(STAMPS)/trunks.sum: FORCE
	$(call stamp,flow/route_trunks.py flow/wire_type.tcl flow/padding.tcl flow/dfm_table.py,$(GRT_SETTINGS) DRT_END_ITERATION \
	  TRUNK_ANTENNA_ROUNDS TRUNK_DRT_END_ITERATION)

$(STAMPS)/route.sum: FORCE
	$(call stamp,flow/route_detail.tcl flow/route_fences.tcl flow/wire_type.tcl $(BACK_END_SCRIPTS),$(ROUTE_SETTINGS))

# Global route stops before detailed routing on overflow, or on slack below
# GRT_SETUP_FLOOR or GRT_HOLD_FLOOR, with the congestion report and picture written.
$(FLOW_DIR)/4_1_grt.odb: $(STAMPS)/grt.sum $(FLOW_DIR)/3_cts.odb
	$(OPENROAD) -log $(LOGS)/4_1_grt.log flow/route.tcl

# Clock trunk nets are routed alone on the clock layers before the main route,
# and held FIXED through it.
$(FLOW_DIR)/4_2_trunks.odb: $(STAMPS)/trunks.sum $(FLOW_DIR)/4_1_grt.odb
	rm -f $(REPORTS)/4_2_trunks_dropped.txt
	$(OPENROAD_PY) -threads $(THREADS) flow/route_trunks.py 4_1_grt.odb 4_2_trunks.odb \
	  2>&1 | tee $(LOGS)/4_2_trunks.log

$(FLOW_DIR)/4_route.odb: $(STAMPS)/route.sum $(FLOW_DIR)/4_2_trunks.odb
	$(OPENROAD) -log $(LOGS)/4_2_route.log flow/route_detail.tcl

# The layer check and the timing reports have a rule of their own, so that a
# failing check never deletes the routed database.
$(REPORTS)/4_route_layers.rpt: flow/route_check.py $(FLOW_DIR)/4_route.odb
	$(call mode_timing,4_route,func,$(SDC_FILE),global_routing)
	$(call mode_timing,4_route,shift,$(SHIFT_SDC_FILE),global_routing)
	$(OPENROAD_PY) flow/route_check.py --db $(FLOW_DIR)/4_route.odb --report $@ \
	  2>&1 | tee $(LOGS)/4_3_route_check.log

# ECO

# Rounds of repair on the extracted routed database (flow/eco.sh), each
# corner extracted in a session of its own. Only the nets that a round's
# repair touched are routed again, each route in a fresh session
# (flow/eco_route.sh). The database is written even with violations left,
# and the check rule then fails on them, which stops the finish.
ECO_SETTINGS := $(ROUTE_SETTINGS) SIGNAL_LAYERS CLOCK_LAYERS RCX_MAX RCX_MIN ECO_ROUTE_TRIES \
  ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_CLOCK_SLEW ECO_REG_CLOCK_SLEW ECO_ANTENNA_ROUNDS TRUNK_ANTENNA_ROUNDS TRUNK_DRT_END_ITERATION TRUNK_ECO_TRIES ECO_ROUNDS ECO_DETOUR_BUFFER

$(STAMPS)/eco.sum: FORCE
	$(call stamp,flow/eco.sh flow/eco.tcl flow/clock_balance.tcl flow/eco_guides.py flow/eco_route.tcl flow/eco_route.sh \
	  flow/eco_wires.py flow/route_fences.tcl flow/finish_rcx.tcl flow/route_trunks.py flow/wire_type.tcl flow/dfm_table.py \
  $(BACK_END_SCRIPTS),$(ECO_SETTINGS))

$(FLOW_DIR)/5_eco.odb: $(STAMPS)/eco.sum $(FLOW_DIR)/4_route.odb
	flow/eco.sh 2>&1 | tee $(LOGS)/5_eco.log

$(REPORTS)/5_eco_clean.rpt: flow/eco_check.sh $(FLOW_DIR)/5_eco.odb
	flow/eco_check.sh $(REPORTS)/5_eco.rpt > $@

FINISH_SETTINGS := $(ROUTE_SETTINGS) TECH_LEF SC_LEF RCX_MAX RCX_MIN SRAM_GDS SC_GDS KLAYOUT_MAP

export SPEF_SS := $(FLOW_DIR)/6_final_ss.spef
export SPEF_FF := $(FLOW_DIR)/6_final_ff.spef

$(STAMPS)/finish.sum: FORCE
	$(call stamp,flow/finish.tcl flow/finish_rcx.tcl flow/finish_gds.py $(BACK_END_SCRIPTS),$(FINISH_SETTINGS))

# Database and DEF are written before any extraction, which drops the
# router's patches. Each corner is extracted in a session of its own.
$(FLOW_DIR)/6_final.odb: $(STAMPS)/finish.sum $(FLOW_DIR)/5_eco.odb $(REPORTS)/5_eco_clean.rpt
	$(OPENROAD) -log $(LOGS)/6_1_final.log flow/finish.tcl
	RCX_STAGE=6_final CORNER=ss RCX_RULES=$(RCX_MAX) SPEF=$(SPEF_SS) $(OPENROAD) -log $(LOGS)/6_2_rcx_ss.log flow/finish_rcx.tcl
	RCX_STAGE=6_final CORNER=ff RCX_RULES=$(RCX_MIN) SPEF=$(SPEF_FF) $(OPENROAD) -log $(LOGS)/6_3_rcx_ff.log flow/finish_rcx.tcl

$(REPORTS)/6_final_%_timing.rpt: $(FLOW_DIR)/6_final.odb
	$(call mode_timing,6_final,$*,$(if $(filter shift,$*),$(SHIFT_SDC_FILE),$(SDC_FILE)),spef)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	klayout -b -r flow/finish_gds.py -rd def=$(FLOW_DIR)/6_final.def -rd out=$@ \
	  -rd report=$(REPORTS)/6_final_gds.rpt 2>&1 | tee $(LOGS)/6_4_gds.log

# HAND-OFF

HANDOFF_DIR ?= build/handoff
HANDOFF_READ := $(HANDOFF_DIR)/read
HANDOFF_CORNERS := ss tt ff
HANDOFF_LIB_ss := $(LIB_SLOW)
HANDOFF_LIB_tt := $(LIB_TYPICAL)
HANDOFF_LIB_ff := $(LIB_FAST)
HANDOFF_SETTINGS := DESIGN TECH_LEF LIB_SLOW LIB_TYPICAL LIB_FAST SRAM_LIB SRAM_MASTER SDC_FILE SHIFT_SDC_FILE \
  FILL_CELLS TAP_CELL PIN_ORDER
HANDOFF_SCRIPTS := flow/handoff_abstract.py flow/handoff_lib.tcl flow/handoff_picture.py flow/handoff_read_gds.py \
  flow/handoff_read_lef.py flow/handoff_read_lib.tcl flow/handoff_read_timing.tcl flow/check_floorplan.py \
  flow/read_sdc.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(PIN_ORDER)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef _abstract.png .v _pg.v _func.sdc _shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_CHECKS := $(addprefix $(HANDOFF_READ)/,gds.log lef.log pin_order.log netlist_pg.log timing_shift_ss.log \
  $(foreach corner,$(HANDOFF_CORNERS),lib_$(corner).log timing_func_$(corner).log))
export SPEF_TT := $(FLOW_DIR)/6_final_tt.spef

# The LEF, the Liberty views and the abstract's picture are committed; the
# rebuilt ones must equal them ([[rebuilt]] in the sign-off configuration).
COMMITTED_VIEWS := handoff/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),handoff/$(DESIGN)_$(corner).lib)

.PHONY: handoff-update
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@printf 'handoff: %s\n' $(HANDOFF_CHECKS) | sed 's|$$| passed|'
	@du -h $(HANDOFF_VIEWS)

handoff-update: handoff
	@mkdir -p handoff
	cp $(HANDOFF_DIR)/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) handoff/
	cp $(HANDOFF_DIR)/$(DESIGN)_abstract.png doc/$(DESIGN)_abstract.png

$(STAMPS)/handoff.sum: FORCE
	$(call stamp,$(HANDOFF_SCRIPTS),$(HANDOFF_SETTINGS))

$(STAMPS)/rcx_tt.sum: FORCE
	$(call stamp,flow/finish_rcx.tcl,RCX_NOM)

# The typical corner is extracted for the hand-off only, in a session of its own.
$(SPEF_TT): $(STAMPS)/rcx_tt.sum $(FLOW_DIR)/6_final.odb
	RCX_STAGE=6_final CORNER=tt RCX_RULES=$(RCX_NOM) SPEF=$@ $(OPENROAD) -log $(LOGS)/7_0_rcx_tt.log flow/finish_rcx.tcl

$(SPEF_SS) $(SPEF_FF): $(FLOW_DIR)/6_final.odb ;

$(HANDOFF_DIR)/$(DESIGN).gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Abstract and both netlists come from one session.
$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v &: \
  $(STAMPS)/handoff.sum $(FLOW_DIR)/6_final.odb
	@mkdir -p $(HANDOFF_DIR) $(LOGS)
	$(OPENROAD_PY) flow/handoff_abstract.py --db $(FLOW_DIR)/6_final.odb --macros $(FLOW_DIR)/macros.json \
	  --lef $(HANDOFF_DIR)/$(DESIGN).lef --netlist $(HANDOFF_DIR)/$(DESIGN).v \
	  --netlist-pg $(HANDOFF_DIR)/$(DESIGN)_pg.v --remove-cells "$(FILL_CELLS) $(TAP_CELL)" \
	  2>&1 | tee $(LOGS)/7_1_abstract.log

$(HANDOFF_DIR)/$(DESIGN)_abstract.png: $(HANDOFF_DIR)/$(DESIGN).lef
	klayout -b -r flow/handoff_picture.py -rd lef=$< -rd out=$@ 2>&1 | tee $(LOGS)/7_3_picture.log

# Functional mode, one corner a session
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(STAMPS)/handoff.sum $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final_%.spef
	@mkdir -p $(HANDOFF_DIR)
	CORNER=$* LIBERTY=$(HANDOFF_LIB_$*) SPEF=$(FLOW_DIR)/6_final_$*.spef LIBERTY_OUT=$@ \
	  $(OPENROAD) -log $(LOGS)/7_2_liberty_$*.log flow/handoff_lib.tcl

$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(FLOW_DIR)/6_final_%.spef
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_func.sdc: $(STAMPS)/handoff.sum
	@mkdir -p $(HANDOFF_DIR)
	cp $(SDC_FILE) $@

$(HANDOFF_DIR)/$(DESIGN)_shift.sdc: $(STAMPS)/handoff.sum
	@mkdir -p $(HANDOFF_DIR)
	cp $(SHIFT_SDC_FILE) $@

# Each read-back must fail on a broken view.
.PHONY: handoff-bad
handoff-bad: handoff
	tests/cases/handoff_bad/run.sh

# READ-BACK
# Each view is read once by the tool that consumes it downstream, and a
# failing read deletes its log.

STA := sta -no_init -no_splash -threads $(THREADS) -exit

$(HANDOFF_READ)/gds.log: $(HANDOFF_DIR)/$(DESIGN).gds $(STAMPS)/handoff.sum
	@mkdir -p $(@D)
	klayout -b -r flow/handoff_read_gds.py -rd gds=$< -rd design=$(DESIGN) -rd outline=$(FLOW_DIR)/outline.json \
	  -rd sram=$(SRAM_MASTER) 2>&1 | tee $@

$(HANDOFF_READ)/lef.log: $(HANDOFF_DIR)/$(DESIGN).lef $(STAMPS)/handoff.sum
	@mkdir -p $(@D)
	$(OPENROAD_PY) flow/handoff_read_lef.py --tech-lef $(TECH_LEF) --lef $< --design $(DESIGN) \
	  --outline $(FLOW_DIR)/outline.json --macros $(FLOW_DIR)/macros.json --pin-order $(PIN_ORDER) 2>&1 | tee $@

$(HANDOFF_READ)/pin_order.log: $(HANDOFF_DIR)/$(DESIGN).lef $(STAMPS)/handoff.sum $(FLOW_DIR)/6_final.odb
	@mkdir -p $(@D)
	$(OPENROAD_PY) flow/check_floorplan.py --db $(FLOW_DIR)/6_final.odb --lef $< --only pins,abstract 2>&1 | tee $@

$(HANDOFF_READ)/lib_%.log: $(HANDOFF_DIR)/$(DESIGN)_%.lib $(STAMPS)/handoff.sum
	@mkdir -p $(@D)
	VIEW=$< CORNER_NAME=$(subst sky130_fd_sc_hd__,,$(basename $(notdir $(HANDOFF_LIB_$*)))) \
	  WRAPPER=$(HANDOFF_READ)/wrapper_$*.v $(STA) flow/handoff_read_lib.tcl 2>&1 | tee $@

$(HANDOFF_READ)/timing_func_%.log: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_func.sdc \
  $(HANDOFF_DIR)/$(DESIGN)_%.spef $(STAMPS)/handoff.sum
	@mkdir -p $(@D)
	LIBERTY=$(HANDOFF_LIB_$*) NETLIST=$< SDC=$(word 2,$^) SPEF=$(word 3,$^) \
	  $(STA) flow/handoff_read_timing.tcl 2>&1 | tee $@

$(HANDOFF_READ)/timing_shift_ss.log: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_shift.sdc \
  $(HANDOFF_DIR)/$(DESIGN)_ss.spef $(STAMPS)/handoff.sum
	@mkdir -p $(@D)
	LIBERTY=$(LIB_SLOW) NETLIST=$< SDC=$(word 2,$^) SPEF=$(word 3,$^) $(STA) flow/handoff_read_timing.tcl 2>&1 | tee $@

$(HANDOFF_READ)/netlist_pg.log: $(HANDOFF_DIR)/$(DESIGN)_pg.v $(STAMPS)/handoff.sum
	@mkdir -p $(@D)
	LIBERTY=$(LIB_SLOW) NETLIST=$< PHYSICAL_CELLS="$(FILL_CELLS) $(TAP_CELL)" \
	  $(STA) flow/handoff_read_timing.tcl 2>&1 | tee $@

# REVISION B

# An ECO on release 1.1's final database, which stays as it is: eco/*.patch
# applied to a copy of the sources, the patched RTL synthesized, its cones put
# in place of the old ones, then the frozen flow's finish and hand-off in a
# folder of their own. The ECO starts from the archive of release 1.1's
# signed-off database (release/1.1), so it needs no build of release 1.1.
REVB_DIR  := build/revb
REVB_SRC  := $(REVB_DIR)/src
REVB_FLOW := $(REVB_DIR)/flow
REVB_SYNTH := $(REVB_DIR)/synth
REVB_OLD_SYNTH := $(REVB_DIR)/synth_1.1
REVB_STAMPS := $(REVB_FLOW)/stamps
REVB_STEPS := $(REVB_FLOW)/steps
REVB_SOURCES := $(sort $(wildcard eco/* rtl/* tb/* model/*.py tests/cases/arith/*))
ARCHIVE := release/1.1
ARCHIVE_FILES := $(addprefix $(ARCHIVE)/,6_final.odb.xz macros.json outline.json scan_chains.json SHA256SUMS)

.PHONY: revb-sources revb-synth revb-eco revb release-archive archive-check

# The rules below are left out of the sub-makes that synthesize and finish
# revision B, whose own rules for the same files are the frozen flow's.
ifneq ($(FLOW_DIR),$(REVB_FLOW))
revb-sources: $(REVB_SRC)/design.json
revb-synth: $(REVB_SYNTH)/$(DESIGN).v
revb-eco: $(REVB_FLOW)/reports/5_eco_clean.rpt

$(REVB_STAMPS)/sources.sum: FORCE
	$(call stamp,$(REVB_SOURCES) design.json,)

$(REVB_SRC)/design.json: $(REVB_STAMPS)/sources.sum
	eco/sources.sh $(REVB_SRC)

$(REVB_SYNTH)/$(DESIGN).v: $(REVB_SRC)/design.json
	$(MAKE) SYNTH_DIR=$(REVB_SYNTH) FLOW_DIR=$(REVB_FLOW) RTL_FILES="$(patsubst rtl/%,$(REVB_SRC)/rtl/%,$(RTL_FILES))" synth

# Release 1.1's netlist, synthesized again in a folder of its own; synthesis
# repeats, and the archive holds its SHA-256.
ifneq ($(SYNTH_DIR),$(REVB_OLD_SYNTH))
$(REVB_OLD_SYNTH)/$(DESIGN).v: FORCE
	$(MAKE) SYNTH_DIR=$(REVB_OLD_SYNTH) FLOW_DIR=$(REVB_DIR)/flow_1.1 synth
	flow/archive_check.sh $(ARCHIVE)/SHA256SUMS $(DESIGN).v=$@
endif

# ARCHIVE
# Release 1.1's signed-off final database with the floorplan files that the
# ECO, the hand-off and the own checks read. release-archive writes it from a
# build of release 1.1, and archive-check compares a build with it.
release-archive: $(FLOW_DIR)/6_final.odb $(SYNTH_DIR)/$(DESIGN).v
	flow/release_archive.sh $(ARCHIVE) $(FLOW_DIR) $(SYNTH_DIR)/$(DESIGN).v

archive-check: $(REPORTS)/6_final_archive.rpt

$(REPORTS)/6_final_archive.rpt: $(FLOW_DIR)/6_final.odb flow/archive_check.sh $(ARCHIVE)/SHA256SUMS
	flow/archive_check.sh $(ARCHIVE)/SHA256SUMS 6_final.odb=$< macros.json=$(FLOW_DIR)/macros.json \
	  outline.json=$(FLOW_DIR)/outline.json scan_chains.json=$(FLOW_DIR)/scan_chains.json > $@

$(REVB_STAMPS)/start.sum: FORCE
	$(call stamp,$(ARCHIVE_FILES) flow/views.py flow/archive_check.sh,SRAM_LEF SRAM_LIB)

$(REVB_FLOW)/5_start.odb: $(REVB_STAMPS)/start.sum
	@mkdir -p $(REVB_FLOW)
	xz -d -c $(ARCHIVE)/6_final.odb.xz > $@.new
	flow/archive_check.sh $(ARCHIVE)/SHA256SUMS 6_final.odb=$@.new
	cp $(ARCHIVE)/macros.json $(ARCHIVE)/outline.json $(ARCHIVE)/scan_chains.json $(REVB_FLOW)/
	python3 flow/views.py --out $(REVB_FLOW)/views
	mv $@.new $@

# The start's extraction, each corner in a session of its own. It repeats
# release 1.1's byte for byte but for the SPEF's date line.
$(REVB_STAMPS)/start_rcx.sum: FORCE | $(REVB_FLOW)/5_start.odb
	$(call stamp,$(REVB_FLOW)/5_start.odb flow/finish_rcx.tcl,RCX_MAX RCX_MIN REVB_THREADS)

$(REVB_FLOW)/5_start_%.spef: $(REVB_STAMPS)/start_rcx.sum
	@mkdir -p $(REVB_FLOW)/logs
	$(REVB_ENV) RCX_STAGE=5_start CORNER=$* RCX_RULES=$(if $(filter ff,$*),$(RCX_MIN),$(RCX_MAX)) SPEF=$@ \
	  openroad -no_init -no_splash -threads $(REVB_THREADS) -exit \
	  -log $(REVB_FLOW)/logs/5_start_rcx_$*.log flow/finish_rcx.tcl

# ECO STEPS
# Each step of flow/revb_eco.sh is a target with a content stamp of its own:
# the insertion with round 0's repair, the judgement at global route, round
# 0's route, and each later round's extraction, repair and route. A stopped
# run resumes at the first step whose inputs' content changed. Rounds after
# one with nothing to repair pass their input on in seconds.
REVB_STEP_SETTINGS := $(ECO_SETTINGS) REVB_CONGESTION_ROUNDS REVB_THREADS
REVB_ROUTE_SCRIPTS := flow/eco_guides.py flow/eco_route.sh flow/eco_route.tcl flow/eco_wires.py flow/route_fences.tcl \
  flow/route_trunks.py flow/wire_type.tcl flow/dfm_table.py $(BACK_END_SCRIPTS)
REVB_ROUNDS := $(shell seq 1 $(ECO_ROUNDS))
REVB_ENV := FLOW_DIR=$(REVB_FLOW) THREADS=$(REVB_THREADS) SRAM_LEF_VIEW=$(REVB_FLOW)/views/$(notdir $(SRAM_LEF)) \
  SRAM_LIB_VIEW=$(REVB_FLOW)/views/$(notdir $(SRAM_LIB))

# A step: NAME, INPUTS, SCRIPTS, ARGUMENTS
define revb_step
$(REVB_STAMPS)/$(1).sum: FORCE | $(2)
	$$(call stamp,flow/revb_eco.sh $(3) $(2),$(REVB_STEP_SETTINGS))

$(REVB_STEPS)/$(1).done: $(REVB_STAMPS)/$(1).sum
	@mkdir -p $(REVB_FLOW)/logs
	$(REVB_ENV) REVB_OLD_NETLIST=$(REVB_OLD_SYNTH)/$(DESIGN).v REVB_NEW_NETLIST=$(REVB_SYNTH)/$(DESIGN).v \
	  flow/revb_eco.sh $(4) 2>&1 | tee $(REVB_FLOW)/logs/5_step_$(1).log
endef

$(eval $(call revb_step,insert,$(REVB_FLOW)/5_start.odb $(REVB_OLD_SYNTH)/$(DESIGN).v $(REVB_SYNTH)/$(DESIGN).v,\
  flow/revb_insert.py flow/netlist.py flow/revb_repair.tcl flow/revb_groute.tcl $(BACK_END_SCRIPTS),insert))
$(eval $(call revb_step,judge,$(REVB_STEPS)/insert.done $(REVB_FLOW)/5_start_ss.spef $(REVB_FLOW)/5_start_ff.spef,\
  flow/revb_estimate.tcl flow/revb_spef.py $(BACK_END_SCRIPTS),judge))
$(eval $(call revb_step,route0,$(REVB_STEPS)/insert.done $(REVB_STEPS)/judge.done,$(REVB_ROUTE_SCRIPTS),route 0))
$(foreach round,$(REVB_ROUNDS),\
  $(eval $(call revb_step,rcx$(round),$(REVB_STEPS)/route$(shell expr $(round) - 1).done,flow/finish_rcx.tcl,rcx $(round)))\
  $(eval $(call revb_step,repair$(round),$(REVB_STEPS)/rcx$(round).done,flow/revb_repair.tcl $(BACK_END_SCRIPTS),repair $(round)))\
  $(eval $(call revb_step,route$(round),$(REVB_STEPS)/rcx$(round).done $(REVB_STEPS)/repair$(round).done,$(REVB_ROUTE_SCRIPTS),route $(round))))

# A last round routes again only the nets at the markers that the last
# repair round's route left (flow/revb_markers.sh); with none it passes the
# database on.
REVB_MARKER_ROUND := $(shell expr $(ECO_ROUNDS) + 1)

$(REVB_STAMPS)/markers.sum: FORCE | $(REVB_STEPS)/route$(ECO_ROUNDS).done
	$(call stamp,flow/revb_eco.sh flow/revb_markers.sh flow/revb_markers.tcl $(REVB_ROUTE_SCRIPTS) \
	  $(REVB_STEPS)/route$(ECO_ROUNDS).done,$(REVB_STEP_SETTINGS))

$(REVB_STEPS)/route$(REVB_MARKER_ROUND).done: $(REVB_STAMPS)/markers.sum
	$(REVB_ENV) flow/revb_markers.sh 2>&1 | tee $(REVB_FLOW)/logs/5_step_markers.log

$(eval $(call revb_step,result,$(REVB_STEPS)/route$(REVB_MARKER_ROUND).done,,result))

$(REVB_FLOW)/5_eco.odb: $(REVB_STEPS)/result.done ;

# A new ECO result takes the finish with it (the result step deletes
# 6_final.*), because the finish below is run with the ECO's outputs taken as
# they are (make -o).
$(REVB_FLOW)/reports/5_eco_clean.rpt: flow/eco_check.sh $(REVB_STEPS)/result.done
	flow/eco_check.sh $(REVB_FLOW)/reports/5_eco.rpt > $@

# The removed cells' names for the sign-off's [frozen] table, committed as
# signoff/nerine_ccs_revb_removed.toml.
.PHONY: revb-frozen
revb-frozen: $(REVB_FLOW)/reports/5_eco_clean.rpt
	python3 flow/revb_frozen.py $(REVB_FLOW)/reports/revb_removed.txt signoff/nerine_ccs_revb_removed.toml

# Revision B keeps release 1.1's abstract: its LEF must equal the committed
# one in all but the first line, which names the database it came from.
revb: $(REVB_FLOW)/reports/5_eco_clean.rpt
	$(MAKE) FLOW_DIR=$(REVB_FLOW) THREADS=$(REVB_THREADS) HANDOFF_DIR=$(REVB_DIR)/handoff -o $(REVB_FLOW)/5_eco.odb \
	  -o $(REVB_FLOW)/reports/5_eco_clean.rpt finish handoff
	flow/lef_check.sh handoff/$(DESIGN).lef $(REVB_DIR)/handoff/$(DESIGN).lef

# Revision B's LEF and Liberty views, committed in handoff/revb, and its DFM
# table, committed as doc/dfm_table_revb.rst.
.PHONY: revb-handoff-update revb-dfm-table
revb-handoff-update:
	@mkdir -p handoff/revb
	cp $(REVB_DIR)/handoff/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(REVB_DIR)/handoff/$(DESIGN)_$(corner).lib) \
	  handoff/revb/

revb-dfm-table:
	@test -n "$(RUN)" || { echo "revb-dfm-table: name the run, for example RUN=r29" >&2; exit 1; }
	$(OPENROAD_PY) flow/dfm_table.py $(REVB_FLOW)/6_final.odb --run $(RUN) --record --out doc/dfm_table_revb.rst \
	  --json $(REVB_FLOW)/dfm_table.json 2>&1 | tee $(REVB_FLOW)/logs/dfm_table.log

# The README's picture of revision C's final database, and revision C's cells
# and their wires close up.
.PHONY: readme-picture revc-picture
readme-picture:
	PICTURE_DB=$(REVC_FLOW)/6_final.odb PICTURE_PNG=runs/$(DESIGN)_revc_small.png $(OPENROAD) flow/readme_picture.tcl

revc-picture:
	$(OPENROAD_PY) flow/revc_picture.py --db $(REVC_FLOW)/6_final.odb --png runs/$(DESIGN)_revc_eco.png
endif

# REVISION C
# An ECO on release 1.2's final database: revc/*.patch on top of revision B's
# sources, the patched RTL synthesized, its load control cones and new
# register put in place of the old cones (flow/revc_insert.py), then revision
# B's ECO steps, finish and hand-off in a folder of their own.
REVC_DIR    := build/revc
REVC_SRC    := $(REVC_DIR)/src
REVC_FLOW   := $(REVC_DIR)/flow
REVC_SYNTH  := $(REVC_DIR)/synth
REVC_STAMPS := $(REVC_FLOW)/stamps
REVC_STEPS  := $(REVC_FLOW)/steps
REVC_SOURCES := $(REVB_SOURCES) $(sort $(wildcard revc/*))
REVC_ENV := FLOW_DIR=$(REVC_FLOW) THREADS=$(REVB_THREADS) SRAM_LEF_VIEW=$(REVC_FLOW)/views/$(notdir $(SRAM_LEF)) \
  SRAM_LIB_VIEW=$(REVC_FLOW)/views/$(notdir $(SRAM_LIB))

.PHONY: revc-sources revc-synth revc revc-frozen revc-handoff-update revc-dfm-table

ifneq ($(FLOW_DIR),$(REVC_FLOW))
ifneq ($(FLOW_DIR),$(REVB_FLOW))
revc-sources: $(REVC_SRC)/design.json
revc-synth: $(REVC_SYNTH)/$(DESIGN).v

$(REVC_STAMPS)/sources.sum: FORCE
	$(call stamp,$(REVC_SOURCES) design.json,)

$(REVC_SRC)/design.json: $(REVC_STAMPS)/sources.sum
	revc/sources.sh $(REVC_SRC)

$(REVC_SYNTH)/$(DESIGN).v: $(REVC_SRC)/design.json
	$(MAKE) SYNTH_DIR=$(REVC_SYNTH) FLOW_DIR=$(REVC_FLOW) RTL_FILES="$(patsubst rtl/%,$(REVC_SRC)/rtl/%,$(RTL_FILES))" synth

# START
# Release 1.2's final database with its extraction and scan chains.
REVC_START_FILES := $(addprefix $(REVB_FLOW)/,6_final.odb 6_final_ss.spef 6_final_ff.spef scan_chains.json \
  macros.json outline.json)

$(REVC_STAMPS)/start.sum: FORCE | revb
	$(call stamp,$(REVC_START_FILES) flow/views.py,SRAM_LEF SRAM_LIB)

$(REVC_FLOW)/5_start.odb: $(REVC_STAMPS)/start.sum
	@mkdir -p $(REVC_FLOW)
	cp $(REVB_FLOW)/6_final_ss.spef $(REVC_FLOW)/5_start_ss.spef
	cp $(REVB_FLOW)/6_final_ff.spef $(REVC_FLOW)/5_start_ff.spef
	cp $(REVB_FLOW)/scan_chains.json $(REVC_FLOW)/5_start_scan_chains.json
	cp $(REVB_FLOW)/macros.json $(REVB_FLOW)/outline.json $(REVC_FLOW)/
	python3 flow/views.py --out $(REVC_FLOW)/views
	cp $(REVB_FLOW)/6_final.odb $@

# ECO STEPS
# Revision B's steps with revision C's insertion (flow/revc_eco.sh).
define revc_step
$(REVC_STAMPS)/$(1).sum: FORCE | $(2)
	$$(call stamp,flow/revc_eco.sh flow/revb_eco.sh $(3) $(2),$(REVB_STEP_SETTINGS))

$(REVC_STEPS)/$(1).done: $(REVC_STAMPS)/$(1).sum
	@mkdir -p $(REVC_FLOW)/logs
	$(REVC_ENV) REVB_OLD_NETLIST=$(REVB_SYNTH)/$(DESIGN).v REVB_NEW_NETLIST=$(REVC_SYNTH)/$(DESIGN).v \
	  flow/revc_eco.sh $(4) 2>&1 | tee $(REVC_FLOW)/logs/5_step_$(1).log
endef

$(eval $(call revc_step,insert,$(REVC_FLOW)/5_start.odb $(REVB_SYNTH)/$(DESIGN).v $(REVC_SYNTH)/$(DESIGN).v,\
  flow/revc_insert.py flow/netlist.py flow/revb_repair.tcl flow/revb_groute.tcl $(BACK_END_SCRIPTS),insert))
$(eval $(call revc_step,judge,$(REVC_STEPS)/insert.done $(REVC_FLOW)/5_start.odb,\
  flow/revb_estimate.tcl flow/revb_spef.py $(BACK_END_SCRIPTS),judge))
$(eval $(call revc_step,route0,$(REVC_STEPS)/insert.done $(REVC_STEPS)/judge.done,$(REVB_ROUTE_SCRIPTS),route 0))
$(foreach round,$(REVB_ROUNDS),\
  $(eval $(call revc_step,rcx$(round),$(REVC_STEPS)/route$(shell expr $(round) - 1).done,flow/finish_rcx.tcl,rcx $(round)))\
  $(eval $(call revc_step,repair$(round),$(REVC_STEPS)/rcx$(round).done,flow/revb_repair.tcl $(BACK_END_SCRIPTS),repair $(round)))\
  $(eval $(call revc_step,route$(round),$(REVC_STEPS)/rcx$(round).done $(REVC_STEPS)/repair$(round).done,$(REVB_ROUTE_SCRIPTS),route $(round))))

$(REVC_STAMPS)/markers.sum: FORCE | $(REVC_STEPS)/route$(ECO_ROUNDS).done
	$(call stamp,flow/revb_eco.sh flow/revb_markers.sh flow/revb_markers.tcl $(REVB_ROUTE_SCRIPTS) \
	  $(REVC_STEPS)/route$(ECO_ROUNDS).done,$(REVB_STEP_SETTINGS))

$(REVC_STEPS)/route$(REVB_MARKER_ROUND).done: $(REVC_STAMPS)/markers.sum
	$(REVC_ENV) flow/revb_markers.sh 2>&1 | tee $(REVC_FLOW)/logs/5_step_markers.log

$(eval $(call revc_step,result,$(REVC_STEPS)/route$(REVB_MARKER_ROUND).done,,result))

$(REVC_FLOW)/5_eco.odb: $(REVC_STEPS)/result.done ;

$(REVC_FLOW)/reports/5_eco_clean.rpt: flow/eco_check.sh $(REVC_STEPS)/result.done
	flow/eco_check.sh $(REVC_FLOW)/reports/5_eco.rpt > $@

# The removed cells' names for the sign-off's [frozen] table, committed as
# signoff/nerine_ccs_revc_removed.toml.
revc-frozen: $(REVC_FLOW)/reports/5_eco_clean.rpt
	python3 flow/revb_frozen.py $(REVC_FLOW)/reports/revc_removed.txt signoff/nerine_ccs_revc_removed.toml \
	  --revision C

# Revision C keeps release 1.1's abstract, as revision B does.
revc: $(REVC_FLOW)/reports/5_eco_clean.rpt
	$(MAKE) FLOW_DIR=$(REVC_FLOW) THREADS=$(REVB_THREADS) HANDOFF_DIR=$(REVC_DIR)/handoff -o $(REVC_FLOW)/5_eco.odb \
	  -o $(REVC_FLOW)/reports/5_eco_clean.rpt finish handoff
	flow/lef_check.sh handoff/$(DESIGN).lef $(REVC_DIR)/handoff/$(DESIGN).lef

revc-handoff-update:
	@mkdir -p handoff/revc
	cp $(REVC_DIR)/handoff/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(REVC_DIR)/handoff/$(DESIGN)_$(corner).lib) \
	  handoff/revc/

revc-dfm-table:
	@test -n "$(RUN)" || { echo "revc-dfm-table: name the run, for example RUN=r32" >&2; exit 1; }
	$(OPENROAD_PY) flow/dfm_table.py $(REVC_FLOW)/6_final.odb --run $(RUN) --record --out doc/dfm_table_revc.rst \
	  --json $(REVC_FLOW)/dfm_table.json 2>&1 | tee $(REVC_FLOW)/logs/dfm_table.log
endif
endif

# SIGN-OFF

# Release 1.1's rebuild with its sign-off, and revision B's ECO from the
# archive with its sign-off, side by side: the sign-off command, then the
# scan, four-state, DFM and floorplan checks on each final database. Output
# in build/signoff/release.log and build/signoff/revb.log, summaries in
# build/signoff/summary.txt and build/signoff/revb/summary.txt. SIGNOFF_ARGS
# passes options to both sign-off runs, REVB_SIGNOFF_ARGS (when set) to
# revision B's alone, such as --record for its first run.
.PHONY: signoff-release signoff-revb signoff-revc
signoff:
	@mkdir -p build/signoff
	status=0; \
	$(MAKE) signoff-release > build/signoff/release.log 2>&1 & release=$$!; \
	$(MAKE) signoff-revb 2>&1 | tee build/signoff/revb.log || status=1; \
	$(MAKE) signoff-revc 2>&1 | tee build/signoff/revc.log || status=1; \
	wait $$release || status=1; \
	tail -n 20 build/signoff/release.log; \
	exit $$status

signoff-release: finish handoff archive-check
	tests/run_signoff.sh

signoff-revb: revb
	SIGNOFF_ARGS="$${REVB_SIGNOFF_ARGS-$${SIGNOFF_ARGS:-}}" \
	SIGNOFF_CONFIG=signoff/nerine_ccs_revb.toml SIGNOFF_OUT=build/signoff/revb FLOW_DIR=$(REVB_FLOW) \
	  HANDOFF_DIR=$(REVB_DIR)/handoff RTL_DIR=$(REVB_SRC)/rtl tests/run_signoff.sh

signoff-revc: revc
	SIGNOFF_ARGS="$${REVC_SIGNOFF_ARGS-$${SIGNOFF_ARGS:-}}" \
	SIGNOFF_CONFIG=signoff/nerine_ccs_revc.toml SIGNOFF_OUT=build/signoff/revc FLOW_DIR=$(REVC_FLOW) \
	  HANDOFF_DIR=$(REVC_DIR)/handoff RTL_DIR=$(REVC_SRC)/rtl tests/run_signoff.sh

# DFM table of the final database, committed as doc/dfm_table.rst. RUN names
# the run in its header.
.PHONY: dfm-table
dfm-table: $(FLOW_DIR)/6_final.odb
	@test -n "$(RUN)" || { echo "dfm-table: name the run, for example RUN=r06" >&2; exit 1; }
	$(OPENROAD_PY) flow/dfm_table.py $(FLOW_DIR)/6_final.odb --run $(RUN) --record --out doc/dfm_table.rst \
	  --json $(FLOW_DIR)/dfm_table.json 2>&1 | tee $(LOGS)/dfm_table.log

# ---------------------------------------------------------------------------
# TESTS
# ---------------------------------------------------------------------------

.PHONY: test cases
test:
	tests/run_ci.sh

cases:
	python3 model/gen_cases.py
	python3 -m pytest -q -p no:cacheprovider model/test_model.py
