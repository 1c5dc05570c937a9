#!/usr/bin/env bash
# Writes release 1.1's sources: a copy of the RTL and bench with the patches applied, and its design.json.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/rev1p1}

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb "$out/"
for patch in eco/rev1p1/rtl.patch eco/rev1p1/bench.patch; do
  patch -p1 --quiet --no-backup-if-mismatch -d "$out" <"$patch"
done

# DESIGN DESCRIPTION
# The RTL and bench paths point into the copy. The cases, specification and model are release 1.0's.
python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
with open(f"{out}/design.json", "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
PYTHON
echo "source: $out with $(ls eco/rev1p1/*.patch | wc -l) patches"
