#!/bin/bash
set -euo pipefail
report=$1

# Both counts must be present. Route markers stop the finish; antenna nets
# are left to the sign-off command's antenna check, which reads the GDS.
violations=$(sed -n 's/^detailed route violations: \([0-9]\+\)$/\1/p' "$report")
antennas=$(sed -n 's/^antenna nets: \([0-9]\+\)$/\1/p' "$report")
if [ -z "$violations" ] || [ -z "$antennas" ]; then
  echo "[ERROR FLW-0090] $report holds no detailed route or antenna count" >&2
  exit 1
fi
if [ "$violations" -ne 0 ]; then
  echo "[ERROR FLW-0091] the ECO database has $violations detailed-route violations" >&2
  exit 1
fi
echo "detailed route violations: 0"
echo "antenna nets: $antennas"
if [ "$antennas" -ne 0 ]; then
  echo "[WARNING FLW-0092] the ECO database has $antennas antenna nets" >&2
fi
