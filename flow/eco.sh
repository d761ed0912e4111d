#!/bin/bash
set -euo pipefail
flow=$(dirname "$0")
reports=$FLOW_DIR/reports
logs=$FLOW_DIR/logs

# ECO ROUNDS
# A later round repairs the nets that the router laid longer beside the new
# cells of the round before (25 slew pins at ss in r13). A round whose repair
# finds nothing exits with code 4; it still routes trunks that a round before
# left on met1 or met2, and with none its input is the result.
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
  # With nothing to repair the round still routes again the trunk nets that
  # an earlier round's route left on met1 or met2 (route_trunks.py takes
  # their wires off); with none, its input is the result.
  repaired=1
  if [ "$status" -eq 4 ]; then
    repaired=0
    echo "nothing repaired, guides unchanged" > "$reports/${output}_guides.rpt"
  else
    [ "$status" -eq 0 ] || exit "$status"
    openroad -python -no_init -no_splash "$flow/eco_guides.py" --before "$FLOW_DIR/$input.odb" \
      --db "$FLOW_DIR/${output}_repair.odb" --touched "$reports/${output}_nets.txt" \
      --report "$reports/${output}_guides.rpt"
  fi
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
  if [ "$repaired" -eq 0 ] && grep -qx "trunk nets without wire, routed here: 0" "$reports/${output}_trunks.rpt"; then
    echo "round $round: $input has nothing to repair and no trunk on met1 or met2, $(( $(date +%s) - start )) s" \
      >> "$summary"
    sed 's/^/  /' "$reports/${output}_repair.rpt" >> "$summary"
    rm -f "$FLOW_DIR/${output}_repair.odb" "$FLOW_DIR/${output}_trunks.odb"
    break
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
