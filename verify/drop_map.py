#!/usr/bin/env python3
"""Draws the static drop of one grid run as a small PNG, the VDD drop above the VSS rise."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy

STOPS = numpy.array([[40, 40, 160], [40, 150, 220], [60, 190, 90], [240, 220, 50], [210, 40, 30]], float)
EMPTY = (225, 225, 225)
GAP = 4
SCALE_HEIGHT = 8


def read_drop(path, supply, rail):
    """x, y (um) and drop (mV) of every instance terminal in PDNSim's voltage file"""
    xs, ys, drops = [], [], []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected columns {header}")
        for row in rows:
            voltage = float(row[5])
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            drops.append(1e3 * (supply - voltage if rail == "VDD" else voltage))
    if not drops:
        raise ValueError(f"{path} holds no terminal")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def binned(xs, ys, drops, die, width, height):
    grid = numpy.full((height, width), -numpy.inf)
    columns = numpy.clip((xs / die[0] * width).astype(int), 0, width - 1)
    rows = numpy.clip(((1.0 - ys / die[1]) * height).astype(int), 0, height - 1)
    numpy.maximum.at(grid, (rows, columns), drops)
    grid[numpy.isinf(grid)] = numpy.nan
    return grid


def colour(values, worst):
    position = numpy.clip(values / worst, 0.0, 1.0) * (len(STOPS) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(STOPS) - 2)
    fraction = (position - low)[..., None]
    return (STOPS[low] * (1 - fraction) + STOPS[low + 1] * fraction).astype(numpy.uint8)


def png(path, pixels, note):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    text = b"Software\x00" + note.encode()
    data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"tEXt", text) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    Path(path).write_bytes(data)


def render(folder, supply, die, out, columns=120, zoom=4):
    """Both rails on one colour scale, 0 in blue to the worst of the two in red, each pixel
    the worst terminal within it; returns that worst drop in mV."""
    folder = Path(folder)
    rows = max(1, round(columns * die[1] / die[0]))
    grids = []
    for rail in ("VDD", "VSS"):
        xs, ys, drops = read_drop(folder / f"{rail}.voltage.csv", supply, rail)
        grid = binned(xs, ys, drops, die, columns, rows)
        grids.append(numpy.kron(grid, numpy.ones((zoom, zoom))))
    height, width = grids[0].shape
    worst = max(numpy.nanmax(grid) for grid in grids)
    if not worst > 0:
        raise ValueError(f"{folder}: no drop to draw")
    pixels = numpy.full((2 * height + 2 * GAP + SCALE_HEIGHT, width, 3), 255, numpy.uint8)
    for index, grid in enumerate(grids):
        panel = colour(numpy.nan_to_num(grid), worst)
        panel[numpy.isnan(grid)] = EMPTY
        top = index * (height + GAP)
        pixels[top:top + height] = panel
    ramp = colour(numpy.linspace(0.0, worst, width), worst)
    pixels[-SCALE_HEIGHT:] = ramp[None, :, :]
    png(out, pixels, f"verify/drop_map.py from {folder.name}, 0 to {worst:.3f} mV")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="a grid run of verify/power_report.py")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--columns", type=int, default=120, help="bins across the die")
    parser.add_argument("--zoom", type=int, default=4, help="pixels a bin")
    parser.add_argument("--supply", type=float, default=1.2)
    args = parser.parse_args()
    summary = dict(line.split(" ", 1) for line in (args.folder / "summary.txt").read_text().splitlines())
    die = (float(summary["die_width_um"]), float(summary["die_height_um"]))
    worst = render(args.folder, args.supply, die, args.out, args.columns, args.zoom)
    print(f"wrote {args.out}, 0 to {worst:.3f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
