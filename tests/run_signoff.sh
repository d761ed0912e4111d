#!/usr/bin/env bash
set -uo pipefail  # no -e: every part runs, and the summary decides
cd "$(dirname "$0")/.."

config=${SIGNOFF_CONFIG:-signoff/nerine_ccs.toml}
name=$(basename "$config" .toml)
flow=${FLOW_DIR:-build/flow}
handoff=${HANDOFF_DIR:-build/handoff}
rtl=${RTL_DIR:-rtl}
out=${SIGNOFF_OUT:-build/signoff}
mkdir -p $out
rows=()
failed=0

record() {
    local name=$1 verdict=$2 seconds=$3 note=$4
    [ "$verdict" = pass ] || failed=$((failed + 1))
    rows+=("$(printf '%-10s %-5s %6d  %s' "$name" "$verdict" "$seconds" "$note")")
    echo "=== $name: $verdict in $seconds s, $note"
}

part() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" 2>&1 | tee $out/$name.log; then
        record $name pass $((SECONDS - start)) "$*"
    else
        record $name FAIL $((SECONDS - start)) "$*, see $out/$name.log"
    fi
}

# SIGN-OFF COMMAND
# Only SIGNOFF PASS counts. OPEN also exits 0, with its failures pending.
start=$SECONDS
# SIGNOFF_ARGS passes more options, such as --record after a change that moves
# the main figures (runs/signoff.csv).
signoff run "$config" -D layout=$flow/6_final --out $out/full ${SIGNOFF_ARGS:-} 2>&1 | tee $out/full.log
verdict=$(grep -E '^SIGNOFF [A-Z]+' $out/full.log | tail -1)
if [[ $verdict == "SIGNOFF PASS"* ]]; then
    record signoff pass $((SECONDS - start)) "$verdict"
else
    record signoff FAIL $((SECONDS - start)) "${verdict:-no verdict line}, see $out/full.log"
fi

# OWN CHECKS
part scan tests/scan/run.sh $flow/6_final.odb $flow/scan_chains.json
part fourstate tests/fourstate/run.sh --rtl $rtl
part dfm openroad -python -no_init -no_splash flow/dfm_table.py $flow/6_final.odb \
    --out $out/dfm_table.rst --json $out/dfm_table.json
part floorplan openroad -python -no_init -no_splash flow/check_floorplan.py --db $flow/6_final.odb \
    --lef $handoff/nerine_ccs.lef

# SUMMARY
commit=$(git rev-parse --short HEAD 2> /dev/null || echo unknown)
[ -z "$(git status --porcelain 2> /dev/null)" ] || commit="$commit with local changes"
{
    echo "$name sign-off on $flow/6_final, commit $commit, $(date -u '+%Y-%m-%d %H:%M UTC')"
    echo
    printf '%-10s %-5s %6s  %s\n' part result s note
    printf '%s\n' "${rows[@]}"
    echo
    echo "$((${#rows[@]} - failed)) of ${#rows[@]} parts passed"
} > $out/summary.txt
cat $out/summary.txt
[ $failed -eq 0 ]
