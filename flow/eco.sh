#!/bin/bash
set -euo pipefail
flow=$(dirname "$0")
reports=$FLOW_DIR/reports
logs=$FLOW_DIR/logs

# ECO ROUNDS
# A later round repairs the nets that the router laid longer beside the new
# cells of the round before (25 slew pins at ss in r13). A round that finds
# nothing to repair exits with code 4, and its input is the result.
rm -f "$FLOW_DIR/5_eco.odb" "$reports/5_eco.rpt" "$FLOW_DIR"/5_eco_[0-9]*
input=4_route
summary=$reports/5_eco_rounds.txt
: > "$summary"
for round in $(seq 1 "$ECO_ROUNDS"); do
  output=5_eco_$round
  start=$(date +%s)
  for corner in ss ff; do
    rules=$RCX_MAX
    [ "$corner" = ff ] && rules=$RCX_MIN
    RCX_STAGE=$input CORNER=$corner RCX_RULES=$rules SPEF=$FLOW_DIR/${input}_$corner.spef \
      openroad -no_init -no_splash -threads "$THREADS" -exit -log "$logs/${output}_rcx_$corner.log" "$flow/finish_rcx.tcl"
  done
  set +e
  ECO_ROUND=$round ECO_IN=$input ECO_OUT=$output \
    openroad -no_init -no_splash -threads "$THREADS" -exit -log "$logs/${output}_repair.log" "$flow/eco.tcl"
  status=$?
  set -e
  if [ "$status" -eq 4 ]; then
    echo "round $round: $input has nothing to repair, $(( $(date +%s) - start )) s" >> "$summary"
    sed 's/^/  /' "$reports/${output}_repair.rpt" >> "$summary"
    break
  fi
  [ "$status" -eq 0 ] || exit "$status"
  openroad -python -no_init -no_splash "$flow/eco_guides.py" --before "$FLOW_DIR/$input.odb" \
    --db "$FLOW_DIR/${output}_repair.odb" --touched "$reports/${output}_nets.txt" \
    --report "$reports/${output}_guides.rpt"
  # Trunk nets that the repair changed are routed alone on the clock layers
  # and held FIXED before the rest is routed. Exit code 3 means that the
  # router stopped on a pin without access point: the net of that pin is in
  # 5_eco_N_trunks_dropped.txt, and the next try holds it back without its
  # wire (in r19 the reset pin of staging_weights[452] stopped every session
  # in which its net had a wire). The round's route lays that net from
  # scratch. After TRUNK_ECO_TRIES stops the trunks are routed with the rest.
  : > "$reports/${output}_trunks_dropped.txt"
  status=3
  for try in $(seq 1 "$TRUNK_ECO_TRIES"); do
    set +e
    openroad -python -no_init -no_splash -threads "$THREADS" "$flow/route_trunks.py" \
      "${output}_repair.odb" "${output}_trunks.odb" > "$logs/${output}_trunks_$try.log" 2>&1
    status=$?
    set -e
    [ "$status" -eq 3 ] || break
  done
  if [ "$status" -eq 3 ]; then
    cp "$FLOW_DIR/${output}_repair.odb" "$FLOW_DIR/${output}_trunks.odb"
    echo "trunk route stopped on a pin without access point in $TRUNK_ECO_TRIES tries; trunk nets routed with the rest" \
      > "$reports/${output}_trunks.rpt"
  elif [ "$status" -ne 0 ]; then
    echo "[ERROR FLW-0087] the trunk route of ECO round $round failed, see $logs/${output}_trunks_$try.log" >&2
    exit "$status"
  fi
  ECO_IN=$input ECO_OUT=$output "$flow/eco_route.sh"
  echo "round $round: $input repaired and routed into $output, $(( $(date +%s) - start )) s" >> "$summary"
  sed 's/^/  /' "$reports/$output.rpt" >> "$summary"
  input=$output
done
if [ "$input" = 4_route ]; then
  echo "[ERROR FLW-0086] no ECO round routed a result" >&2
  exit 1
fi

# OUTPUTS
cp "$FLOW_DIR/$input.odb" "$FLOW_DIR/5_eco.odb"
{
  echo "ECO result: $input"
  grep -E '^(detailed route violations|antenna nets): ' "$reports/$input.rpt"
  cat "$summary"
} > "$reports/5_eco.rpt"
cat "$reports/5_eco.rpt"
