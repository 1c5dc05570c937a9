#!/usr/bin/env python3
"""Runs the kit's KLayout DRC, its main deck and its extra rules (sg13g2_maximal), on a window of a GDS.

The sign-off leaves the kit's extra rules out on a design of this size, and they take over four hours
on the whole die, so a place that a marker or a probe names is cut out and checked alone:

    scripts/drc_window.py GDS X Y [--top CELL] [--half 25] [--out DIR]

X and Y are the window's centre in um. The window is 2 * half um square and keeps the cells' hierarchy,
cut at its edge. Shapes cut at the edge can break width and space rules that the whole layout keeps, so a
marker that reaches within --margin um (default 3) of the edge is listed as an edge marker and not
counted. Exit 0 when both decks ran to their end and no marker is counted, 1 when one is, 2 when a deck
did not run, wrote no report or wrote one that could not be read.
"""
import argparse
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb


def fail(message):
    print(f"drc_window: {message}", file=sys.stderr)
    sys.exit(2)


def cut(gds, top, box, path):
    layout = db.Layout()
    layout.read(str(gds))
    if top is None:
        tops = [cell for cell in layout.top_cells()]
        if len(tops) != 1:
            fail(f"{gds} has {len(tops)} top cells; name one with --top")
        cell = tops[0]
    else:
        cell = layout.cell(top)
        if cell is None:
            fail(f"{gds} has no cell {top}")
    window = layout.cell(layout.clip(cell.cell_index(), box.to_itype(layout.dbu)))
    window.name = "window"
    options = db.SaveLayoutOptions()
    options.select_cell(window.cell_index())
    layout.write(str(path), options)
    if window.bbox().empty():
        fail(f"the window {box} of {gds} holds no shape")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", type=Path)
    parser.add_argument("x", type=float)
    parser.add_argument("y", type=float)
    parser.add_argument("--top")
    parser.add_argument("--half", type=float, default=25.0)
    parser.add_argument("--margin", type=float, default=3.0)
    parser.add_argument("--out", type=Path, default=Path("build/drc_window"))
    args = parser.parse_args()

    deck_dir = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
    if not (deck_dir / "run_drc.py").is_file():
        fail(f"no run_drc.py in {deck_dir}")
    if not args.gds.is_file():
        fail(f"no {args.gds}")

    args.out.mkdir(parents=True, exist_ok=True)
    for old in [*args.out.glob("*.lyrdb"), *args.out.glob("*.log")]:
        old.unlink()
    box = db.DBox(args.x - args.half, args.y - args.half, args.x + args.half, args.y + args.half)
    window = args.out / "window.gds"
    cut(args.gds, args.top, box, window)

    # The main deck with its recommended rules, then the extra rules, in one process, so that a deck that
    # stops stops the run; flat, so that every marker is in the layout's coordinates; density needs the
    # whole die.
    command = [sys.executable, str(deck_dir / "run_drc.py"), f"--path={window}", "--topcell=window",
               f"--run_dir={args.out}", "--run_mode=flat", "--no_density"]
    done = subprocess.run(command, capture_output=True, text=True)
    (args.out / "run_drc.log").write_text(done.stdout + done.stderr)
    # Each deck's log ends with its completion line; run_drc.py gathers their markers in one report.
    for log, finished in (("window_window_main.log", "KLayout DRC run for tables 'main' completed"),
                          ("window_window_sg13g2_maximal.log", "KLayout DRC run for maximum ruleSet completed")):
        path = args.out / log
        if not path.is_file() or finished not in path.read_text(errors="replace"):
            fail(f"{path} does not end with '{finished}'; see {args.out}/run_drc.log")
    if done.returncode not in (0, 1):
        fail(f"run_drc.py ended with {done.returncode}; see {args.out}/run_drc.log")
    found = sorted(args.out.glob("*.lyrdb"))
    if not found:
        fail(f"run_drc.py wrote no report; see {args.out}/run_drc.log")

    inner = box.enlarged(-args.margin, -args.margin)
    counted, edge = [], []
    for path in found:
        database = rdb.ReportDatabase("")
        try:
            database.load(str(path))
        except Exception as problem:  # a report that cannot be read is no pass
            fail(f"{path} could not be read: {problem}")
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            marker = db.DBox()
            for value in item.each_value():
                if value.is_box():
                    marker += value.box()
                elif value.is_polygon():
                    marker += value.polygon().bbox()
                elif value.is_edge_pair():
                    marker += value.edge_pair().bbox()
                elif value.is_edge():
                    marker += value.edge().bbox()
                elif value.is_path():
                    marker += value.path().bbox()
                elif value.is_text():
                    continue
                else:
                    fail(f"{path}: a marker of {rule} has a value that this script does not read")
            if marker.empty():
                fail(f"{path}: a marker of {rule} has no place")
            # The window's cell keeps the layout's coordinates.
            line = (f"{rule} at ({marker.center().x:.3f}, {marker.center().y:.3f}) um, "
                    f"box {marker.left:.3f} {marker.bottom:.3f} {marker.right:.3f} {marker.top:.3f} ({path.name})")
            (counted if inner.contains(marker.p1) and inner.contains(marker.p2) else edge).append(line)

    print(f"drc_window: {args.gds} window {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
          f"reports {', '.join(path.name for path in found)}")
    edge_rules = {}
    for line in edge:
        rule = line.split(" at ")[0]
        edge_rules[rule] = edge_rules.get(rule, 0) + 1
    for rule, count in sorted(edge_rules.items()):
        print(f"  edge markers (not counted): {rule} {count}")
    for line in counted:
        print(f"  MARKER: {line}")
    print(f"drc_window: {len(counted)} counted markers, {len(edge)} within {args.margin} um of the window's edge")
    sys.exit(1 if counted else 0)


if __name__ == "__main__":
    main()
