#!/usr/bin/env bash
# Runs the floorplan check on a deliberately broken copy of the placed
# database and of the hand-off abstract; passes only if the check fails on
# exactly those faults.
set -euo pipefail
cd "$(dirname "$0")/../../.."

db=${FLOW_DIR:-build/flow}/2_place.odb
lef=${HANDOFF_DIR:-build/handoff}/nerine_ccs.lef
work=${FLOW_DIR:-build/flow}/cases/floorplan_bad
if [[ ! -f $db ]]; then
  echo "floorplan_bad: $db is missing, run make place first" >&2
  exit 2
fi
if [[ ! -f $lef ]]; then
  echo "floorplan_bad: $lef is missing, run make handoff first" >&2
  exit 2
fi
mkdir -p "$work"
openroad -python -no_init -no_splash tests/cases/floorplan_bad/break_floorplan.py \
  --db "$db" --out "$work/2_place_bad.odb"

python3 tests/cases/floorplan_bad/break_abstract.py --lef "$lef" --out "$work/nerine_ccs_bad.lef"

status=0
openroad -python -no_init -no_splash flow/check_floorplan.py --db "$work/2_place_bad.odb" \
  --lef "$work/nerine_ccs_bad.lef" --only bands,macros,abstract > "$work/check.log" 2>&1 || status=$?
cat "$work/check.log"

expected=(
  'FAIL +bands +no block met4 shape inside a band: macro u_store.g_bank\\\[0\\\]'
  'FAIL +macros +u_store.g_bank\\\[5\\\].u_bank.u_sram read data \(dout1\) faces \[.W.\], spine lies E'
  'FAIL +abstract +every abstract pin has the layer and shape of the placed pin: 2 differ'
  'FAIL +abstract +abstract north edge order matches the pin order .*cap_data\[1\] where cap_data\[0\] is listed'
)
if [[ $status -eq 0 ]]; then
  echo "floorplan_bad: the check passed a broken floorplan" >&2
  exit 1
fi
for pattern in "${expected[@]}"; do
  if ! grep -Eq "$pattern" "$work/check.log"; then
    echo "floorplan_bad: expected failure not reported: $pattern" >&2
    exit 1
  fi
done
echo "floorplan_bad: check failed as expected (exit $status)"
