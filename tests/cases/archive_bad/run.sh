#!/usr/bin/env bash
# The archive comparison passes on equal files and fails on a file that
# differs, on a name without a line and on a missing file.
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
head -c 65536 /dev/urandom > "$work/6_final.odb"
(cd "$work" && sha256sum 6_final.odb > SHA256SUMS)

expect() {
  local name=$1 want=$2
  shift 2
  flow/archive_check.sh "$work/SHA256SUMS" "$@" > "$work/$name.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    echo "archive_bad: $name ${want}ed as it must: $(tail -1 "$work/$name.log")"
  else
    echo "archive_bad: $name did not $want (exit $status)" >&2
    cat "$work/$name.log" >&2
    failed=1
  fi
}

# CASES
expect equal pass 6_final.odb="$work/6_final.odb"
cp "$work/6_final.odb" "$work/changed.odb"
printf '\x01' | dd of="$work/changed.odb" bs=1 seek=40000 conv=notrunc status=none
cmp -s "$work/6_final.odb" "$work/changed.odb" && printf '\x02' | dd of="$work/changed.odb" bs=1 seek=40000 conv=notrunc status=none
expect changed fail 6_final.odb="$work/changed.odb"
expect unlisted fail macros.json="$work/6_final.odb"
expect missing fail 6_final.odb="$work/none.odb"
exit $failed
