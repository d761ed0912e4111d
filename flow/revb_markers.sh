#!/bin/bash
set -euo pipefail
flow=$(dirname "$0")
steps=$FLOW_DIR/steps
reports=$FLOW_DIR/reports
start=$(date +%s)

# MARKER ROUND
# After the last repair round, a route that left markers gets one more
# round, in which only the nets at the markers are routed again. The round's
# extraction and repair steps are written here, and the route is
# flow/revb_eco.sh's own.
last=$ECO_ROUNDS
round=$(( last + 1 ))
input=$(sed -n 's/^result: //p' "$steps/route$last.done")
output=5_revb_$round
markers=$(sed -n 's/^detailed route violations: //p' "$reports/$input.rpt")
if [ -z "$input" ] || [ -z "$markers" ]; then
  echo "[ERROR FLW-0139] no result of round $last or no marker count in $reports/$input.rpt" >&2
  exit 1
fi
status=converged
result=$input
if [ "$markers" -ne 0 ]; then
  ECO_IN=$input ECO_OUT=$output openroad -no_init -no_splash -threads "$THREADS" -exit \
    -log "$FLOW_DIR/logs/${output}_markers.log" "$flow/revb_markers.tcl"
  status=active
  result=${output}_repair
fi
printf 'status: %s\nresult: %s\nseconds: 0\n' "$status" "$input" > "$steps/rcx$round.done"
printf 'status: %s\nresult: %s\nseconds: %s\n' "$status" "$result" "$(( $(date +%s) - start ))" > "$steps/repair$round.done"
"$flow/revb_eco.sh" route "$round"
