#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "=== $name FAILED in $((SECONDS - start)) s"
        echo "$passed passed, $failed failed"
        exit 1
    fi
}

# A signoff verdict other than PASS or PARTIAL fails the step.
signoff_step() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" "$@" --out "$out" | tee "$out.log"
    grep -qE '^SIGNOFF (PASS|PARTIAL)' "$out.log"
}

mkdir -p build/signoff
step model python3 -m pytest -q -p no:cacheprovider model/test_model.py
step fourstate tests/fourstate/run.sh
step wire_type make check-wire-type
step archive tests/cases/archive_bad/run.sh
step archive_sums flow/archive_check.sh release/1.1/SHA256SUMS 6_final.odb.xz=release/1.1/6_final.odb.xz \
    macros.json=release/1.1/macros.json outline.json=release/1.1/outline.json scan_chains.json=release/1.1/scan_chains.json
step function signoff_step signoff/nerine_ccs.toml build/signoff/function --only lock,design,bench,coverage,mutants

# REVISION B
step revb_sources eco/sources.sh
step revb_model python3 -m pytest -q -p no:cacheprovider build/revb/src/model/test_model.py
step revb_function signoff_step signoff/nerine_ccs_revb.toml build/signoff/revb_function \
    --only lock,design,bench,coverage,mutants

step revc_sources revc/sources.sh
step revc_function signoff_step signoff/nerine_ccs_revc.toml build/signoff/revc_function \
    --only lock,design,bench,coverage,mutants

step flow make ci-flow
step early signoff_step signoff/nerine_ccs.toml build/signoff/early --early build/flow/2_1_gpl.odb

echo "$passed passed, $failed failed"
