#!/usr/bin/env python3
"""Writes the drop pictures of the power grid record (runs/ir_vdd.png, runs/ir_vss.png) from sign-off's voltage maps."""
import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

# viridis, sampled at five points
COLOURS = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)
BLANK = 255
MARGIN = 8
BAR_HEIGHT = 12
TEXT_HEIGHT = 18


def supply_volts(log_path):
    with open(log_path) as log:
        found = re.search(r"Supply voltage\s*:\s*(\S+)", log.read())
    if not found:
        sys.exit(f"no supply voltage in {log_path}")
    return float(found.group(1))


def read_map(csv_path):
    x, y, volts = [], [], []
    with open(csv_path) as table:
        rows = csv.reader(table)
        next(rows)
        for row in rows:
            x.append(float(row[3]))
            y.append(float(row[4]))
            volts.append(float(row[5]))
    return np.array(x), np.array(y), np.array(volts)


def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.minimum(position.astype(int), len(COLOURS) - 2)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[low + 1] * weight).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off folder that holds ir/NET.voltage.csv and ir/NET.log")
    parser.add_argument("net", help="VDD or VSS")
    parser.add_argument("png")
    parser.add_argument("--size", type=int, default=400, help="pixels along the longer side of the map")
    parser.add_argument("--scale", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="colour scale in mV (default: the map's own range)")
    args = parser.parse_args()

    # DROP PER NODE
    ir_folder = os.path.join(args.folder, "ir")
    for name in (f"{args.net}.log", f"{args.net}.voltage.csv"):
        if not os.path.isfile(os.path.join(ir_folder, name)):
            sys.exit(f"{ir_folder} has no {name}: sign-off's ir check has not written it")
    supply = supply_volts(os.path.join(ir_folder, f"{args.net}.log"))
    x, y, volts = read_map(os.path.join(ir_folder, f"{args.net}.voltage.csv"))
    drop = np.abs(volts - supply) * 1000.0
    worst = int(np.argmax(drop))

    # WORST DROP PER PIXEL
    left, bottom = x.min(), y.min()
    step = max(x.max() - left, y.max() - bottom) / (args.size - 1)
    columns = int((x.max() - left) / step) + 1
    rows = int((y.max() - bottom) / step) + 1
    column = ((x - left) / step).astype(int)
    row = rows - 1 - ((y - bottom) / step).astype(int)
    pixels = np.full((rows, columns), -1.0)
    np.maximum.at(pixels, (row, column), drop)

    # The VDD and VSS rails alternate, so a rail's pins are 7.56 um apart and a small pixel can fall
    # between them. A blank pixel with at least five painted neighbours takes their worst drop, which
    # closes those gaps and leaves the macros and the keep-out blank.
    padded = np.pad(pixels, 1, constant_values=-1.0)
    neighbours = np.stack([padded[1 + down:1 + down + rows, 1 + across:1 + across + columns]
                           for down in (-1, 0, 1) for across in (-1, 0, 1) if down or across])
    gaps = (pixels < 0) & ((neighbours >= 0).sum(axis=0) >= 5)
    pixels[gaps] = neighbours.max(axis=0)[gaps]

    # COLOURS
    low, high = args.scale if args.scale else (drop.min(), drop.max())
    width = columns + 2 * MARGIN
    height = rows + 2 * MARGIN + BAR_HEIGHT + 2 * TEXT_HEIGHT
    canvas = np.full((height, width, 3), BLANK, np.uint8)
    painted = pixels >= 0
    patch = canvas[TEXT_HEIGHT + MARGIN:TEXT_HEIGHT + MARGIN + rows, MARGIN:MARGIN + columns]
    patch[painted] = colour((pixels[painted] - low) / (high - low))

    # The worst node gets a black cross, so that it can be found on a flat map.
    cross_row = TEXT_HEIGHT + MARGIN + row[worst]
    cross_column = MARGIN + column[worst]
    canvas[cross_row, max(cross_column - 6, 0):cross_column + 7] = 0
    canvas[max(cross_row - 6, 0):cross_row + 7, cross_column] = 0

    bar_top = TEXT_HEIGHT + 2 * MARGIN + rows
    canvas[bar_top:bar_top + BAR_HEIGHT, MARGIN:MARGIN + columns] = colour(np.linspace(0.0, 1.0, columns))[None, :, :]

    # PICTURE
    title = f"{args.net} static drop, worst {drop[worst]:.2f} mV (black cross)"
    text_top = bar_top + BAR_HEIGHT + 2
    with tempfile.TemporaryDirectory() as scratch:
        raw = os.path.join(scratch, "map.ppm")
        with open(raw, "wb") as ppm:
            ppm.write(f"P6 {width} {height} 255\n".encode())
            ppm.write(canvas.tobytes())
        subprocess.run(["convert", raw, "-font", "DejaVu-Sans", "-pointsize", "12", "-fill", "black",
                        "-gravity", "northwest", "-annotate", f"+{MARGIN}+2", title,
                        "-annotate", f"+{MARGIN}+{text_top}", f"{low:.2f} mV",
                        "-gravity", "northeast", "-annotate", f"+{MARGIN}+{text_top}", f"{high:.2f} mV",
                        args.png], check=True)
    print(f"{args.png}: {args.net} {drop.min():.2f} to {drop[worst]:.2f} mV, {columns} x {rows} pixels of {step:.1f} um")


if __name__ == "__main__":
    main()
