#!/bin/bash
set -euo pipefail
flow=$(dirname "$0")
reports=$FLOW_DIR/reports

# Each try is a fresh session from the repaired database. Exit code 3 means
# that the router stopped on a pin without access point, and that the next
# session routes that pin's net from scratch.
rm -f "$reports/5_eco_dropped.txt" "$reports/5_eco_sessions.txt" "$reports/5_eco_route.rpt" "$reports/5_eco.rpt"
touch "$reports/5_eco_dropped.txt"
status=3
for try in $(seq 1 "$ECO_ROUTE_TRIES"); do
  start=$(date +%s)
  set +e
  openroad -no_init -no_splash -threads "$THREADS" -exit -log "$FLOW_DIR/logs/5_4_eco_route_$try.log" \
    "$flow/eco_route.tcl"
  status=$?
  set -e
  echo "route session $try: exit $status, $(( $(date +%s) - start )) s" >> "$reports/5_eco_sessions.txt"
  [ "$status" -eq 3 ] || break
done
if [ "$status" -eq 3 ]; then
  echo "[ERROR FLW-0084] the ECO route stopped on a pin without access point in all $ECO_ROUTE_TRIES sessions" >&2
  exit 1
fi
[ "$status" -eq 0 ] || exit "$status"

# REPORT
openroad -python -no_init -no_splash "$flow/eco_wires.py" --before "$FLOW_DIR/4_route.odb" \
  --after "$FLOW_DIR/5_eco.odb" --touched "$reports/5_eco_nets.txt" "$reports/5_eco_dropped.txt" \
  --report "$reports/5_eco_wires.rpt"
{
  cat "$reports/5_eco_repair.rpt" "$reports/5_eco_guides.rpt" "$reports/5_eco_route.rpt"
  echo "nets whose wire was dropped after DRT-1231: $(wc -l < "$reports/5_eco_dropped.txt")"
  sed 's/^/  /' "$reports/5_eco_dropped.txt"
  cat "$reports/5_eco_wires.rpt" "$reports/5_eco_sessions.txt"
} > "$reports/5_eco.rpt"
cat "$reports/5_eco.rpt"
