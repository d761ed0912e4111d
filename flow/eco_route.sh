#!/bin/bash
set -euo pipefail
flow=$(dirname "$0")
reports=$FLOW_DIR/reports
out=$ECO_OUT

# Each try is a fresh session from the repaired database. Exit code 3 means
# that the router stopped on a pin without access point, and that the next
# session routes that pin's net from scratch.
rm -f "$reports/${out}_dropped.txt" "$reports/${out}_sessions.txt" "$reports/${out}_route.rpt" "$reports/$out.rpt"
touch "$reports/${out}_dropped.txt"
# A net on which the round's trunk route stopped (flow/eco.sh) is routed from
# scratch from the first session on.
if [ -s "$reports/${out}_trunks_dropped.txt" ]; then
  cp "$reports/${out}_trunks_dropped.txt" "$reports/${out}_dropped.txt"
fi
status=3
for try in $(seq 1 "$ECO_ROUTE_TRIES"); do
  start=$(date +%s)
  set +e
  openroad -no_init -no_splash -threads "$THREADS" -exit -log "$FLOW_DIR/logs/${out}_route_$try.log" \
    "$flow/eco_route.tcl"
  status=$?
  set -e
  echo "route session $try: exit $status, $(( $(date +%s) - start )) s" >> "$reports/${out}_sessions.txt"
  [ "$status" -eq 3 ] || break
done
if [ "$status" -eq 3 ]; then
  echo "[ERROR FLW-0084] the ECO route stopped on a pin without access point in all $ECO_ROUTE_TRIES sessions" >&2
  exit 1
fi
[ "$status" -eq 0 ] || exit "$status"

# REPORT
openroad -python -no_init -no_splash "$flow/eco_wires.py" --before "$FLOW_DIR/$ECO_IN.odb" \
  --after "$FLOW_DIR/$out.odb" --touched "$reports/${out}_nets.txt" "$reports/${out}_dropped.txt" \
  "$reports/${out}_trunks_dropped.txt" \
  --report "$reports/${out}_wires.rpt"
{
  cat "$reports/${out}_repair.rpt" "$reports/${out}_guides.rpt" "$reports/${out}_trunks.rpt" "$reports/${out}_route.rpt"
  echo "nets whose wire was dropped after DRT-1231: $(wc -l < "$reports/${out}_dropped.txt")"
  sed 's/^/  /' "$reports/${out}_dropped.txt"
  echo "nets held back from the trunk route after DRT-1231: $(wc -l < "$reports/${out}_trunks_dropped.txt")"
  sed 's/^/  /' "$reports/${out}_trunks_dropped.txt"
  cat "$reports/${out}_wires.rpt" "$reports/${out}_sessions.txt"
} > "$reports/$out.rpt"
cat "$reports/$out.rpt"
