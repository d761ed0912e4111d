#!/bin/bash
set -euo pipefail
sums=$1
shift

# Each NAME=PATH must hash to NAME's line in the archive's SHA256SUMS.
[ -f "$sums" ] || { echo "[ERROR FLW-0140] $sums not found" >&2; exit 1; }
[ "$#" -gt 0 ] || { echo "[ERROR FLW-0141] no file to compare with $sums" >&2; exit 1; }
status=0
for pair in "$@"; do
  name=${pair%%=*}
  path=${pair#*=}
  expected=$(awk -v name="$name" '$2 == name {print $1}' "$sums")
  if [ -z "$expected" ]; then
    echo "[ERROR FLW-0142] $sums has no line for $name" >&2
    exit 1
  fi
  [ -f "$path" ] || { echo "[ERROR FLW-0143] $path not found" >&2; exit 1; }
  actual=$(sha256sum "$path" | cut -d' ' -f1)
  if [ "$actual" = "$expected" ]; then
    echo "$name: equal to the archive, $actual"
  else
    echo "[ERROR FLW-0144] $path differs from the archive's $name: $actual against $expected" >&2
    status=1
  fi
done
exit "$status"
