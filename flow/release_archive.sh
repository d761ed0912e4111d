#!/bin/bash
set -euo pipefail
archive=$1
flow_dir=$2
netlist=$3

# ARCHIVE
mkdir -p "$archive"
xz -9e -T4 -c "$flow_dir/6_final.odb" > "$archive/6_final.odb.xz"
cp "$flow_dir/macros.json" "$flow_dir/outline.json" "$flow_dir/scan_chains.json" "$archive/"
xz -d -c "$archive/6_final.odb.xz" | cmp - "$flow_dir/6_final.odb"

# SUMS
{
  sha256sum "$flow_dir/6_final.odb" | sed 's|  .*|  6_final.odb|'
  sha256sum "$netlist" | sed "s|  .*|  $(basename "$netlist")|"
  (cd "$archive" && sha256sum 6_final.odb.xz macros.json outline.json scan_chains.json)
} > "$archive/SHA256SUMS"
cat "$archive/SHA256SUMS"
du -b "$archive"/* | sort -n
