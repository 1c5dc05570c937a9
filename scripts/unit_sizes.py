#!/usr/bin/env python3
"""Generates the per-unit size table of the unit sizes record from a hierarchical Yosys run."""
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STDCELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# Units in the order of the specification's unit table. Each keeps its boundary in synthesis.
UNITS = ["rx_port", "rx_buffer", "carrier_sequencer", "carrier_pipeline", "lane_array",
         "estimate_store", "combiner", "estimator", "covariance_unit", "inverse_unit",
         "prs_table", "output_fifo", "tx_port", "spi_slave", "reg_file", "status_irq",
         "mbist", "reset_sync"]
LANE_PARTS = ["mac_lane", "lane_microcode"]
INNER_UNITS = {"carrier_pipeline": ["lane_array", "estimate_store", "combiner", "estimator",
                                    "covariance_unit", "inverse_unit", "prs_table"],
               "lane_array": LANE_PARTS}


def excluded(cell):
    """Cells the project leaves out of its counts: buffers, delay cells and ties."""
    return re.match(r"sg13g2_(buf|dlygate|tie)", cell) is not None


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as f:
        for line in f:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def synthesise(work, lanes):
    os.makedirs(work, exist_ok=True)
    env = dict(os.environ, KARIBA_ROOT=ROOT, UNIT_SIZES_WORK=os.path.abspath(work),
               UNIT_MODULES=" ".join(UNITS + (LANE_PARTS if lanes else [])))
    env.setdefault("YOSYS_MAX_THREADS", "4")
    subprocess.run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"),
                    "-c", os.path.join(ROOT, "scripts", "unit_sizes.tcl")], env=env, check=True)


class Sizes:
    def __init__(self, stat, areas):
        self.areas = areas
        self.modules = {}
        for name, module in stat["modules"].items():
            self.modules[name.lstrip("\\")] = module["num_cells_by_type"]

    def totals(self, module):
        """Cells, area and flops of a module and everything below it, exclusions aside."""
        cells = area = flops = 0
        for cell, count in self.modules[module].items():
            cell = cell.lstrip("\\")
            if cell in self.modules:
                below = self.totals(cell)
                cells += count * below[0]
                area += count * below[1]
                flops += count * below[2]
            elif cell.startswith("sg13g2_") and "IOPad" not in cell and not excluded(cell):
                cells += count
                area += count * self.areas[cell]
                if cell.startswith("sg13g2_df") or cell.startswith("sg13g2_sdf"):
                    flops += count
        return cells, area, flops

    def unit(self, unit):
        """Totals over every instance of a unit, and the instance count."""
        names = [name for name in self.modules if name.split("$")[0] == unit]
        sums = [0, 0.0, 0]
        for name in names:
            for n, value in enumerate(self.totals(name)):
                sums[n] += value
        return len(names), sums

    def local(self, unit):
        """Totals of a unit's own logic, kept units below it aside."""
        count, (cells, area, flops) = self.unit(unit)
        for inner in INNER_UNITS.get(unit, []):
            _, (c, a, f) = self.unit(inner)
            cells, area, flops = cells - c, area - a, flops - f
        return count, cells, area, flops


def table(sizes, lanes):
    top = sizes.totals("kariba_bf")
    rows = []
    kept = 0
    for unit in UNITS:
        count, cells, area, flops = sizes.local(unit)
        label = f"``{unit}``" + (f" x{count}" if count > 1 else "")
        if unit == "carrier_pipeline" or (unit == "lane_array" and lanes):
            label = f"``{unit}``, own logic"
        rows.append((label, cells, area, flops))
        kept += cells
        if unit == "lane_array" and lanes:
            for part in LANE_PARTS:
                count, (c, a, f) = sizes.unit(part)
                rows.append((f"``{part}``" + (f" x{count}" if count > 1 else ""), c, a, f))
                kept += c
    rest = top[0] - kept
    rest_area = top[1] - sum(r[2] for r in rows)
    rest_flops = top[2] - sum(r[3] for r in rows)
    rows.append(("top level and ``kariba_core`` glue", rest, rest_area, rest_flops))
    datapath = sizes.unit("carrier_pipeline")[1]
    sequencer = sizes.unit("carrier_sequencer")[1]
    rows.append(("spine (``carrier_pipeline`` and ``carrier_sequencer``)", datapath[0] + sequencer[0],
                 datapath[1] + sequencer[1], datapath[2] + sequencer[2]))
    rows.append(("total", top[0], top[1], top[2]))

    widths = (62, 10, 14, 8)
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(("unit", "cells", "area (um2)", "flops"), widths)), rule]
    for label, cells, area, flops in rows:
        lines.append("  ".join([label.ljust(widths[0]), f"{cells:,}".rjust(widths[1]),
                                f"{abs(area):,.0f}".rjust(widths[2]), f"{flops:,}".rjust(widths[3])]))
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit_sizes"),
                        help="folder for the Yosys log and statistics")
    parser.add_argument("--lanes", action="store_true",
                        help="also keep mac_lane and lane_microcode apart inside lane_array")
    parser.add_argument("--no-synthesis", action="store_true",
                        help="tabulate the statistics already in --work")
    args = parser.parse_args()

    if not args.no_synthesis:
        synthesise(args.work, args.lanes)
    with open(os.path.join(args.work, "stat.json")) as f:
        stat = json.load(f)
    areas = liberty_areas(os.path.join(os.environ["PDK_ROOT"], STDCELL_LIB))
    print(table(Sizes(stat, areas), args.lanes))


if __name__ == "__main__":
    sys.exit(main())
