#!/usr/bin/env bash
# Writes release 1.2's sources: release 1.1's (release 1.0's RTL and bench with eco/rev1p1's patches),
# with eco/rev1p2's patches applied on top, and a design.json that points into the copy.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/rev1p2}

bash eco/rev1p1/source.sh "$out"
for patch in eco/rev1p2/rtl.patch eco/rev1p2/bench.patch; do
  patch -p1 --quiet --no-backup-if-mismatch -d "$out" <"$patch"
done
echo "source: $out with release 1.1's patches and $(ls eco/rev1p2/*.patch | wc -l) more"
