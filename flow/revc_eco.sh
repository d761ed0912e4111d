#!/bin/bash
set -euo pipefail
flow=$(dirname "$0")

# Revision C's steps are revision B's (flow/revb_eco.sh) in a folder of their
# own, so its files keep revision B's names (5_revb_N). Only the insertion
# differs: revision C adds a register, which needs a clock, a reset and a
# place in a scan chain (flow/revc_insert.py).
[ "$1" = insert ] || exec "$flow/revb_eco.sh" "$@"

reports=$FLOW_DIR/reports
logs=$FLOW_DIR/logs
steps=$FLOW_DIR/steps
mkdir -p "$reports" "$logs" "$steps"
start=$(date +%s)
rm -f "$steps/insert.done"

# INSERTION
openroad -python -no_init -no_splash -threads "$THREADS" "$flow/revc_insert.py" --db "$FLOW_DIR/5_start.odb" \
  --old "$REVB_OLD_NETLIST" --new "$REVB_NEW_NETLIST" --chains "$FLOW_DIR/5_start_scan_chains.json" \
  --chains-out "$FLOW_DIR/scan_chains.json" --out "$FLOW_DIR/5_revb_0_insert.odb" \
  --report "$reports/revc_diff.rpt" --removed "$reports/revc_removed.txt" --nets "$reports/5_revb_0_insert_nets.txt" \
  --kept "$reports/revb_kept.txt" --renamed "$reports/revb_diodes_renamed.txt" 2>&1 | tee "$logs/5_revb_0_insert.log"

# ROUND 0 REPAIR
# On the insertion's global route, as in revision B.
ECO_ROUND=0 ECO_IN=5_revb_0_insert ECO_OUT=5_revb_0 \
  openroad -no_init -no_splash -threads "$THREADS" -exit -log "$logs/5_revb_0_repair.log" "$flow/revb_repair.tcl"
sort -u "$reports/5_revb_0_insert_nets.txt" "$reports/5_revb_0_nets.txt" | sed '/^$/d' > "$reports/5_revb_0_nets.new"
mv "$reports/5_revb_0_nets.new" "$reports/5_revb_0_nets.txt"
{
  echo "revision C's cones inserted into 5_start"
  grep -E '^(cells removed in all|cells added|global route|scan|nets routed again|distance from the seed)' \
    "$reports/revc_diff.rpt"
  cat "$reports/5_revb_0_repair.rpt"
  echo "nets routed again, insertion and repair: $(wc -l < "$reports/5_revb_0_nets.txt")"
} > "$reports/5_revb_0_repair.new"
mv "$reports/5_revb_0_repair.new" "$reports/5_revb_0_repair.rpt"

# GLOBAL ROUTE
# No overflow on the guides of the first detailed route.
STAGE=5_revb_0_repair openroad -no_init -no_splash -threads "$THREADS" -exit -log "$logs/5_revb_0_groute.log" \
  "$flow/revb_groute.tcl"
overflow=$(awk '/GRT-0096/ {table = 1} table && $1 == "Total" {print $NF; exit}' "$logs/5_revb_0_groute.log")
routed=$(sed -n 's/.*GRT-0014\] Routed nets: \([0-9]*\)/\1/p' "$logs/5_revb_0_groute.log" | tail -1)
if [ -z "$overflow" ] || [ -z "$routed" ]; then
  echo "[ERROR FLW-0135] no congestion table or routed net count in $logs/5_revb_0_groute.log" >&2
  exit 1
fi
echo "global route of the repaired database in a session of its own: $routed nets, overflow $overflow" \
  | tee -a "$reports/5_revb_0_repair.rpt"
if [ "$overflow" -ne 0 ]; then
  echo "[ERROR FLW-0136] global route overflow $overflow before round 0's detailed route" >&2
  exit 1
fi

{
  echo "status: active"
  echo "result: 5_revb_0_repair"
  echo "seconds: $(( $(date +%s) - start ))"
  for file in "$FLOW_DIR/5_revb_0_repair.odb" "$reports/5_revb_0_nets.txt" "$FLOW_DIR/scan_chains.json"; do
    echo "sha256: $(sha256sum "$file" | cut -d' ' -f1)  $(basename "$file")"
  done
} > "$steps/insert.done.new"
mv "$steps/insert.done.new" "$steps/insert.done"
echo "revc insert: active, 5_revb_0_repair, $(( $(date +%s) - start )) s"
