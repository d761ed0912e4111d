#!/bin/bash
set -euo pipefail
out=${1:-build/revb/src}

# COPY
rm -rf "$out"
mkdir -p "$out/tests/cases"
cp -r rtl tb model "$out/"
cp -r tests/cases/arith "$out/tests/cases/"

# PATCHES
# Patches apply without fuzz, since patch would otherwise take a hunk whose context no
# longer matches the sources.
for patch in eco/*.patch; do
  echo "applying $patch"
  patch -p1 -s -d "$out" --fuzz=0 --no-backup-if-mismatch < "$patch"
done

# DESIGN DESCRIPTION
# The sign-off command reads every path from the project's root, so the
# copy's paths are rebased.
python3 - design.json "$out" <<'PYTHON'
import json
import sys

source, out = sys.argv[1:]
with open(source) as handle:
    design = json.load(handle)
design["files"] = [f"{out}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{out}/{path}" for path in design["bench"]["files"]]
design["bench"]["data"] = [f"{out}/{path}" for path in design["bench"]["data"]]
design["model"] = f"{out}/{design['model']}"
with open(f"{out}/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON

# VECTORS
# Written by the patched model's generator into the copy.
python3 "$out/model/gen_cases.py" "$out/tests/cases/arith"
