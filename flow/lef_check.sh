#!/bin/bash
set -euo pipefail
committed=$1
built=$2

# The first line of a LEF written by flow/handoff_abstract.py names its source database.
for file in "$committed" "$built"; do
  [ -f "$file" ] || { echo "[ERROR FLW-0145] $file not found" >&2; exit 1; }
done
if ! cmp -s <(tail -n +2 "$committed") <(tail -n +2 "$built"); then
  echo "[ERROR FLW-0146] $built differs from $committed after the first line" >&2
  diff <(tail -n +2 "$committed") <(tail -n +2 "$built") | head -20 >&2 || true
  exit 1
fi
echo "lef_check: $built equals $committed after the first line ($(wc -l < "$built") lines)"
