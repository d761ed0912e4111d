#!/bin/bash
set -euo pipefail
flow=$(dirname "$0")
reports=$FLOW_DIR/reports
logs=$FLOW_DIR/logs
steps=$FLOW_DIR/steps
mkdir -p "$reports" "$logs" "$steps"
step=$1
round=${2:-0}
start=$(date +%s)

# Each step ends by writing steps/STEP.done, whose lines name its result and
# the SHA-256 of what it wrote. The next step's content stamp hashes that
# file, so make runs a step again only when what it reads has changed.
done_file=$steps/$step$([ "$step" = insert ] || [ "$step" = judge ] || [ "$step" = result ] || echo "$round").done
rm -f "$done_file"

finish_step() {
  local status=$1 result=$2
  shift 2
  {
    echo "status: $status"
    echo "result: $result"
    echo "seconds: $(( $(date +%s) - start ))"
    for file in "$@"; do
      echo "sha256: $(sha256sum "$file" | cut -d' ' -f1)  $(basename "$file")"
    done
  } > "$done_file.new"
  mv "$done_file.new" "$done_file"
  echo "revb $step ${round}: $status, $result, $(( $(date +%s) - start )) s"
}

field() {
  sed -n "s/^$2: //p" "$steps/$1.done"
}

# ROUTE OF A ROUND
# The nets that the round changed are routed on top of the kept wires, as in
# the frozen flow's rounds: old guides back, trunk nets first on the clock
# layers, then the detailed route in fresh sessions (flow/eco_route.sh).
route_round() {
  local input=$1 output=$2 status=3 try
  openroad -python -no_init -no_splash "$flow/eco_guides.py" --before "$FLOW_DIR/$input.odb" \
    --db "$FLOW_DIR/${output}_repair.odb" --touched "$reports/${output}_nets.txt" \
    --report "$reports/${output}_guides.rpt"
  : > "$reports/${output}_trunks_dropped.txt"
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
    echo "[ERROR FLW-0124] the trunk route of $output failed, see $logs/${output}_trunks_$try.log" >&2
    exit "$status"
  fi
  ECO_IN=$input ECO_OUT=$output "$flow/eco_route.sh"
}

case $step in

# INSERTION
# Revision B's cones replace release 1.1's in the frozen final database, and
# round 0 repairs them on the insertion's global route.
insert)
  openroad -python -no_init -no_splash -threads "$THREADS" "$flow/revb_insert.py" --db "$FLOW_DIR/5_start.odb" \
    --old "$REVB_OLD_NETLIST" --new "$REVB_NEW_NETLIST" --out "$FLOW_DIR/5_revb_0_insert.odb" \
    --report "$reports/revb_diff.rpt" --removed "$reports/revb_removed.txt" --nets "$reports/5_revb_0_insert_nets.txt" \
    --kept "$reports/revb_kept.txt" --renamed "$reports/revb_diodes_renamed.txt" 2>&1 | tee "$logs/5_revb_0_insert.log"
  ECO_ROUND=0 ECO_IN=5_revb_0_insert ECO_OUT=5_revb_0 \
    openroad -no_init -no_splash -threads "$THREADS" -exit -log "$logs/5_revb_0_repair.log" "$flow/revb_repair.tcl"
  sort -u "$reports/5_revb_0_insert_nets.txt" "$reports/5_revb_0_nets.txt" | sed '/^$/d' > "$reports/5_revb_0_nets.new"
  mv "$reports/5_revb_0_nets.new" "$reports/5_revb_0_nets.txt"
  {
    echo "revision B's cones inserted into 5_start"
    grep -E '^(cells removed in all|cells added|global route [0-9]|kept signal nets|nets routed again|distance from the seed)' \
      "$reports/revb_diff.rpt"
    cat "$reports/5_revb_0_repair.rpt"
    echo "nets routed again, insertion and repair: $(wc -l < "$reports/5_revb_0_nets.txt")"
  } > "$reports/5_revb_0_repair.new"
  mv "$reports/5_revb_0_repair.new" "$reports/5_revb_0_repair.rpt"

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
    echo "[ERROR FLW-0136] global route overflow $overflow before round 0's detailed route; see $reports/5_revb_0_repair_congestion.rpt" >&2
    exit 1
  fi
  finish_step active 5_revb_0_repair "$FLOW_DIR/5_revb_0_repair.odb" "$reports/5_revb_0_nets.txt"
  ;;

# TIMING AT GLOBAL ROUTE
# The repaired cones are judged here, before any detailed route: the nets
# routed again on their global route estimate, every kept net on the start's
# extraction (flow/revb_spef.py says why).
judge)
  report=$reports/5_revb_0_judge.rpt
  : > "$report"
  STAGE=5_revb_0_repair SPEF_OUT=$FLOW_DIR/5_revb_0_repair_estimate \
    openroad -no_init -no_splash -threads "$THREADS" -exit -log "$logs/5_revb_0_estimate.log" "$flow/revb_estimate.tcl"
  for corner in ss ff; do
    python3 "$flow/revb_spef.py" --start "$FLOW_DIR/5_start_$corner.spef" \
      --estimate "$FLOW_DIR/5_revb_0_repair_estimate_$corner.spef" --changed "$reports/5_revb_0_nets.txt" \
      --renamed "$reports/revb_diodes_renamed.txt" --out "$FLOW_DIR/5_revb_0_repair_$corner.spef" \
      | tee -a "$report"
  done
  for mode in func shift; do
    sdc=$SDC_FILE
    [ "$mode" = shift ] && sdc=$SHIFT_SDC_FILE
    STAGE=5_revb_0_repair MODE=$mode SDC_FILE=$sdc PARASITICS=spef \
      SPEF_SS=$FLOW_DIR/5_revb_0_repair_ss.spef SPEF_FF=$FLOW_DIR/5_revb_0_repair_ff.spef \
      openroad -no_init -no_splash -threads "$THREADS" -exit -log "$logs/5_revb_0_timing_$mode.log" \
      "$flow/finish_timing.tcl"
    {
      echo "changed nets on global route estimates, kept nets extracted, mode $mode, worst slack per group and corner:"
      grep -E '^(clk_sample|clk_fabric|asynchronous|path delay) +(ss|ff) +(setup|hold) ' \
        "$reports/5_revb_0_repair_${mode}_timing.rpt" | sed 's/^/  /'
    } >> "$report"
  done
  # No failing endpoint in any group, corner or mode, since the route that
  # follows takes the better part of an hour.
  misses=$(awk '$0 ~ /^(clk_sample|clk_fabric|asynchronous|path delay) +(ss|ff) +(setup|hold) / && $(NF-1) > 0' \
    "$reports/5_revb_0_repair_func_timing.rpt" "$reports/5_revb_0_repair_shift_timing.rpt" | wc -l)
  groups=$(grep -cE '^(clk_sample|clk_fabric|asynchronous|path delay) +(ss|ff) +(setup|hold) ' \
    "$reports/5_revb_0_repair_func_timing.rpt" "$reports/5_revb_0_repair_shift_timing.rpt" | awk -F: '{n += $2} END {print n}')
  if [ "$groups" -ne 28 ]; then
    echo "[ERROR FLW-0132] read $groups of the 28 group, corner and check rows in 5_revb_0_repair's timing reports" >&2
    exit 1
  fi
  if [ "$misses" -ne 0 ]; then
    echo "[ERROR FLW-0133] round 0 has failing endpoints in $misses group, corner and check rows at global route; see $report" >&2
    exit 1
  fi
  finish_step active "no failing row at global route" "$report"
  ;;

# EXTRACTION OF A ROUND'S INPUT
# Rounds after a round with nothing to repair pass their input on.
rcx)
  input=$(field "route$(( round - 1 ))" result)
  if [ "$(field "route$(( round - 1 ))" status)" = converged ]; then
    finish_step converged "$input"
    exit 0
  fi
  for corner in ss ff; do
    rules=$RCX_MAX
    [ "$corner" = ff ] && rules=$RCX_MIN
    RCX_STAGE=$input CORNER=$corner RCX_RULES=$rules SPEF=$FLOW_DIR/${input}_$corner.spef \
      openroad -no_init -no_splash -threads "$THREADS" -exit -log "$logs/5_revb_${round}_rcx_$corner.log" \
      "$flow/finish_rcx.tcl"
  done
  finish_step active "$input" "$FLOW_DIR/${input}_ss.spef" "$FLOW_DIR/${input}_ff.spef"
  ;;

# REPAIR
# On extracted parasitics, limited to revision B's cells and the nets that
# changed (flow/revb_repair.tcl). Exit code 4 means nothing to repair.
repair)
  input=$(field "rcx$round" result)
  output=5_revb_$round
  if [ "$(field "rcx$round" status)" = converged ]; then
    finish_step converged "$input"
    exit 0
  fi
  set +e
  ECO_ROUND=$round ECO_IN=$input ECO_OUT=$output \
    openroad -no_init -no_splash -threads "$THREADS" -exit -log "$logs/${output}_repair.log" "$flow/revb_repair.tcl"
  status=$?
  set -e
  if [ "$status" -eq 4 ]; then
    rm -f "$FLOW_DIR/${output}_repair.odb"
    finish_step converged "$input" "$reports/${output}_repair.rpt"
    exit 0
  fi
  [ "$status" -eq 0 ] || exit "$status"
  finish_step active "${output}_repair" "$FLOW_DIR/${output}_repair.odb" "$reports/${output}_nets.txt"
  ;;

route)
  output=5_revb_$round
  if [ "$round" -eq 0 ]; then
    input=5_start
  else
    input=$(field "rcx$round" result)
    if [ "$(field "repair$round" status)" = converged ]; then
      finish_step converged "$input"
      exit 0
    fi
  fi
  route_round "$input" "$output"
  finish_step active "$output" "$FLOW_DIR/$output.odb"
  ;;

# RESULT
# The last round's database, with a summary of every step.
result)
  last=$(ls "$steps"/route*.done | sed 's/.*route\([0-9]*\)\.done/\1/' | sort -n | tail -1)
  input=$(field "route$last" result)
  rm -f "$FLOW_DIR"/6_final.*
  cp "$FLOW_DIR/$input.odb" "$FLOW_DIR/5_eco.odb"
  {
    echo "ECO result: $input"
    grep -E '^(detailed route violations|antenna nets): ' "$reports/$input.rpt"
    for name in insert judge route0 $(for number in $(seq 1 "$last"); do echo "rcx$number repair$number route$number"; done); do
      echo "step $name: $(field "$name" status), $(field "$name" result), $(field "$name" seconds) s"
    done
    sed 's/^/  /' "$reports/5_revb_0_repair.rpt" "$reports/5_revb_0_judge.rpt"
    for number in $(seq 0 "$last"); do
      if [ "$number" -eq 0 ] || [ "$(field "route$number" status)" = active ]; then
        sed "s/^/  round $number: /" "$reports/5_revb_$number.rpt"
      elif [ "$(field "repair$number" status)" = converged ] && [ "$(field "rcx$number" status)" = active ]; then
        sed "s/^/  round $number: /" "$reports/5_revb_${number}_repair.rpt"
      fi
    done
  } > "$reports/5_eco.rpt"
  cat "$reports/5_eco.rpt"
  finish_step active "$input" "$FLOW_DIR/5_eco.odb"
  ;;

*)
  echo "[ERROR FLW-0134] unknown revision B step '$step'" >&2
  exit 2
  ;;
esac
