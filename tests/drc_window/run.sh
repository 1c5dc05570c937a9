#!/usr/bin/env bash
# scripts/drc_window.py on its bad input: it must run both of the kit's decks, count the one pSD.b
# marker of tests/cases/psd_notch and exit 1.
set -u
cd "$(dirname "$0")/../.."
out=build/ci/drc_window
mkdir -p "$out"
python3 tests/cases/psd_notch/make_gds.py "$out/psd_notch.gds" || { echo "FAIL: no bad input"; exit 1; }
python3 scripts/drc_window.py "$out/psd_notch.gds" 5 1 --half 10 --out "$out" | tee "$out/result.txt"
status=${PIPESTATUS[0]}
if [ "$status" -ne 1 ]; then
  echo "FAIL: drc_window.py ended with $status on the bad input, not 1"
  exit 1
fi
grep -q "MARKER: pSD.b at (5.100, 1.000)" "$out/result.txt" || { echo "FAIL: the pSD.b marker was not counted"; exit 1; }
echo "PASS: drc_window.py counted the bad input's pSD.b marker"
