#!/usr/bin/env bash
# Feeds each hand-off read-back a deliberately broken view and passes only if
# every read-back fails with the expected message.
set -uo pipefail
cd "$(dirname "$0")/../../.."

flow=${FLOW_DIR:-build/flow}
handoff=${HANDOFF_DIR:-build/handoff}
work=$handoff/cases
design=nerine_ccs
for path in $handoff/$design.lef $handoff/${design}_ss.lib $handoff/$design.v $handoff/${design}_ss.spef \
    $flow/6_final.odb $flow/macros.json $flow/outline.json; do
  if [[ ! -f $path ]]; then
    echo "handoff_bad: $path is missing, run make handoff first" >&2
    exit 2
  fi
done
for name in TECH_LEF SRAM_LIB_VIEW SRAM_GDS LIB_SLOW; do
  if [[ -z ${!name:-} ]]; then
    echo "handoff_bad: $name is not set, run through make handoff-bad" >&2
    exit 2
  fi
done
mkdir -p $work
failed=0

# Runs a read-back that must fail and print the pattern.
expect() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > $work/$name.log 2>&1; then
    echo "handoff_bad: $name passed a broken view" >&2
    failed=1
  elif ! grep -Eq "$pattern" $work/$name.log; then
    echo "handoff_bad: $name failed without '$pattern':" >&2
    tail -3 $work/$name.log >&2
    failed=1
  else
    echo "handoff_bad: $name failed as expected: $(grep -Em1 "$pattern" $work/$name.log)"
  fi
}

# ABSTRACT
# A met4 obstruction inside band 1.
sed '/^    LAYER met4 ;$/a\      RECT 700 0 710 1729.92 ;' $handoff/$design.lef > $work/band.lef
expect lef_band 'FAIL .*met4 bands .* hold no met4 obstruction' \
  openroad -python -no_init -no_splash flow/handoff_read_lef.py --tech-lef $TECH_LEF --lef $work/band.lef \
  --design $design --outline $flow/outline.json --macros $flow/macros.json --pin-order doc/pin_order.csv

# A band moved over the SRAM columns of bank 0 and bank 4, whose met4 would
# then lie inside it.
python3 - $flow/macros.json $work/macros.json <<'PYTHON'
import json, sys
data = json.load(open(sys.argv[1]))
data["bands_um"][1] = [300.0, 400.0]
json.dump(data, open(sys.argv[2], "w"))
PYTHON
expect abstract_band 'block shapes lie in a pin opening or a met4 band' \
  openroad -python -no_init -no_splash flow/handoff_abstract.py --db $flow/6_final.odb --macros $work/macros.json \
  --lef $work/abstract.lef --netlist $work/netlist.v --netlist-pg $work/netlist_pg.v

# LIBERTY
# clk_fabric no longer a clock pin.
awk '/pin\("clk_fabric"\)/ {inside = 1} inside && /clock : true;/ {inside = 0; next} {print}' \
  $handoff/${design}_ss.lib > $work/clock.lib
expect lib_clock 'clk_fabric is not a clock pin' \
  env VIEW=$work/clock.lib CORNER_NAME=ss_100C_1v60 WRAPPER=$work/wrapper.v \
  sta -no_init -no_splash -exit flow/handoff_read_lib.tcl

# NETLIST AND PARASITICS
# The SPEF cut after its first tenth of nets.
awk '/^\*D_NET/ {count++} count > 3800 {exit} {print}' $handoff/${design}_ss.spef > $work/short.spef
expect spef_short 'drivers with loads have no parasitics' \
  env LIBERTY=$LIB_SLOW NETLIST=$handoff/$design.v SDC=constraints/func.sdc SPEF=$work/short.spef \
  sta -no_init -no_splash -exit flow/handoff_read_timing.tcl

# GDS
# The SRAM's own layout in place of the block.
expect gds_top 'top cells .*expected only nerine_ccs' \
  klayout -b -r flow/handoff_read_gds.py -rd gds=$SRAM_GDS -rd design=$design -rd outline=$flow/outline.json \
  -rd sram=sky130_sram_2kbyte_1rw1r_32x512_8

exit $failed
