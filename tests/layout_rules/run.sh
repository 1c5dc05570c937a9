#!/usr/bin/env bash
# The project's layout rule scripts on their bad inputs: scripts/drc_window.py must run both of the
# kit's decks, count the one pSD.b marker of tests/cases/psd_notch and exit 1; scripts/tm2_wide_space.py
# must report the one TM2.bR marker of tests/cases/tm2_wide_space and exit 1.
set -u
cd "$(dirname "$0")/../.."
out=build/ci/layout_rules
mkdir -p "$out"
failed=0

python3 tests/cases/psd_notch/make_gds.py "$out/psd_notch.gds" || { echo "FAIL: no pSD bad input"; exit 1; }
python3 scripts/drc_window.py "$out/psd_notch.gds" 5 1 --half 10 --out "$out/drc_window" | tee "$out/drc_window.txt"
status=${PIPESTATUS[0]}
if [ "$status" -ne 1 ] || ! grep -q "MARKER: pSD.b at (5.100, 1.000)" "$out/drc_window.txt"; then
  echo "FAIL: drc_window.py ended with $status on its bad input and did not count its pSD.b marker"
  failed=1
else
  echo "PASS: drc_window.py counted the bad input's pSD.b marker"
fi

python3 tests/cases/tm2_wide_space/make_gds.py "$out/tm2_wide_space.gds" || { echo "FAIL: no TM2 bad input"; exit 1; }
python3 scripts/tm2_wide_space.py "$out/tm2_wide_space.gds" | tee "$out/tm2_wide_space.txt"
status=${PIPESTATUS[0]}
if [ "$status" -ne 1 ] || ! grep -q "MARKER: TM2.bR 3.000 um at (100.000, 11.500)" "$out/tm2_wide_space.txt"; then
  echo "FAIL: tm2_wide_space.py ended with $status on its bad input and did not report its marker"
  failed=1
else
  echo "PASS: tm2_wide_space.py reported the bad input's TM2.bR marker"
fi
exit "$failed"
