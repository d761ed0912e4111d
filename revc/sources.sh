#!/bin/bash
set -euo pipefail
# Revision C's sources: revision B's (eco/sources.sh) with revc/*.patch on top,
# in a folder of their own. rtl/ holds release 1.1 and eco/ revision B, and
# both stay as released.
out=${1:-build/revc/src}
eco/sources.sh "$out"
for patch in revc/*.patch; do
  echo "applying $patch"
  patch -p1 -s -d "$out" --fuzz=0 --no-backup-if-mismatch < "$patch"
done
