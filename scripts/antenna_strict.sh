#!/usr/bin/env bash
# Runs the kit's antenna deck on a GDS with diodes counted only where they protect, and lists the
# nets over the ratio: antenna_strict.sh GDS TOP OUT_DIR
# The kit's deck passes a gate whose net holds any diode, even one that only a higher metal joins,
# so the copy made here drops that rule and sets a net's ratio to zero only where a diode of over
# 0.16 um2 sits on the layer being checked. The copy is written to OUT_DIR, not to the repository.
set -euo pipefail
gds=$1
top=$2
out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -r "$gds" || { echo "FAIL: $gds can't be read"; exit 1; }
test -r "$deck_dir/antenna.drc" || { echo "FAIL: the kit's antenna deck is missing"; exit 1; }
mkdir -p "$out"

# STRICT COPY OF THE DECK
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" >"$out/strict.drc"
for pattern in "put('has_diode', 0)" '"d" => diode' "script_dir = '$deck_dir'"; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "FAIL: the deck copy lacks $pattern"; exit 1; }
done

# RUN
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" >"$out/klayout.log" 2>&1 \
  || { echo "FAIL: klayout stopped, see $out/klayout.log"; exit 1; }
test -s "$out/antenna.lyrdb" || { echo "FAIL: no report written"; exit 1; }

# MARKERS
python3 - "$out/antenna.lyrdb" <<'PYTHON'
import sys
import xml.etree.ElementTree as tree

root = tree.parse(sys.argv[1]).getroot()
counts = {}
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
for category, count in sorted(counts.items()):
    print(f"{category}\t{count}")
total = sum(counts.values())
print(f"{'PASS' if total == 0 else 'FAIL'}: {total} antenna markers")
sys.exit(0 if total == 0 else 1)
PYTHON
