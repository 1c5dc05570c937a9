#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "seal_ring: $*" >&2
  exit 1
}

[ $# -eq 2 ] || [ $# -eq 3 ] || fail "usage: seal_ring.sh OUTPUT.gds WIDTH HEIGHT | seal_ring.sh OUTPUT.gds DESIGN.def"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v klayout >/dev/null || fail "klayout is not on the PATH"
output=$(realpath -m "$1")

# DIE SIZE
if [ $# -eq 2 ]; then
  [ -f "$2" ] || fail "no DEF file $2"
  read -r x0 y0 x1 y1 < <(awk '
    /^UNITS DISTANCE MICRONS/ { units = $4 }
    /^DIEAREA/ {
      if (NF != 10) { print "polygon"; exit }
      printf "%.4f %.4f %.4f %.4f\n", $3 / units, $4 / units, $7 / units, $8 / units; exit
    }' "$2") || true
  [ -n "${x1:-}" ] || fail "$2 has no rectangular DIEAREA"
else
  x0=0; y0=0; x1=$2; y1=$3
fi
width=$(awk -v a="$x0" -v b="$x1" 'BEGIN { printf "%.4f", b - a }')
height=$(awk -v a="$y0" -v b="$y1" 'BEGIN { printf "%.4f", b - a }')
awk -v w="$width" -v h="$height" 'BEGIN { exit !(w >= 200 && h >= 200) }' \
  || fail "die of $width x $height um is too small for a seal ring"

# GENERATE
klayout_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
[ -f "$klayout_dir/tech/scripts/sealring.py" ] || fail "no sealring.py under $klayout_dir"
mkdir -p "$(dirname "$output")"
rm -f "$output"
PDK=ihp-sg13g2 KLAYOUT_PATH=$klayout_dir \
  klayout -n sg13g2 -zz -r "$klayout_dir/tech/scripts/sealring.py" \
  -rd width="$width" -rd height="$height" -rd offset_x="$x0" -rd offset_y="$y0" -rd output="$output" \
  || fail "sealring.py failed"
[ -s "$output" ] || fail "sealring.py wrote no $output"

# CHECK
# The kit puts the EdgeSeal boundary (39/4) on the die edge and the ring itself 25 um inside it.
python3 - "$output" "$x0" "$y0" "$x1" "$y1" <<'EOF' || fail "the ring in $output does not fit the die"
import sys
import klayout.db as db

path, *die = sys.argv[1:]
layout = db.Layout()
layout.read(path)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"expected one top cell, found {len(top)}")
top = top[0]
die = db.DBox(*map(float, die))
boundary = db.Region(top.begin_shapes_rec(layout.layer(39, 4))).bbox().to_dtype(layout.dbu)
ring = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
if boundary != die:
    sys.exit(f"EdgeSeal boundary {boundary} is not the die {die}")
if ring.is_empty() or top.dbbox() != die:
    sys.exit(f"ring extent {top.dbbox()} is not the die {die}")
inner = ring.holes().bbox().to_dtype(layout.dbu)
outer = ring.bbox().to_dtype(layout.dbu)
print(f"seal ring: die {die}, ring {outer.left - die.left:.2f} to {inner.left - die.left:.2f} um from the die edge")
EOF
echo "seal_ring: wrote $output"
