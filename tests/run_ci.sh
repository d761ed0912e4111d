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
    local out=$1
    shift
    signoff run signoff/nerine_ccs.toml "$@" --out "$out" | tee "$out.log"
    grep -qE '^SIGNOFF (PASS|PARTIAL)' "$out.log"
}

mkdir -p build/signoff
step model python3 -m pytest -q -p no:cacheprovider model/test_model.py
step fourstate tests/fourstate/run.sh
step wire_type make check-wire-type
step function signoff_step build/signoff/function --only lock,design,bench,coverage,mutants
step flow make ci-flow
step early signoff_step build/signoff/early --early build/flow/2_1_gpl.odb

echo "$passed passed, $failed failed"
