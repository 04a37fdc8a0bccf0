#!/usr/bin/env python3
"""IR drop map of one supply net as a small PNG.

Reads the voltage file that the sign-off command's IR check writes for a net
(build/signoff/NAME/ir/NET.voltage.csv: instance, terminal, layer, x, y,
voltage), takes the worst drop of the cells in each bin of a grid over the
block, and writes it as a heat map: dark blue for no drop, through green and
yellow, to red at the limit, and magenta above the limit. A white bar on the
right edge gives the scale.

    python3 scripts/ir_map.py VOLTAGE_CSV SUPPLY_V LIMIT_PCT OUT.png [--bins N] [--scale K]

SUPPLY_V is the net's nominal voltage: 0.7 for VDD, 0 for VSS (drop is then
the rise above ground). The script fails on a missing or empty file, on a row
that it can't read, and on a file without the expected columns.
"""

import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    """Blue (0) to green, yellow and red (1); magenta above 1."""
    if fraction > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (20, 30, 120)), (0.35, (20, 160, 60)), (0.7, (240, 220, 30)), (1.0, (220, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0) if f1 > f0 else 0.0
            return tuple(int(round(a + (b - a) * t)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = bytearray()
    for y in range(height):
        raw.append(0)
        for x in range(width):
            raw.extend(pixels[y][x])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltages")
    parser.add_argument("supply", type=float)
    parser.add_argument("limit_pct", type=float)
    parser.add_argument("out")
    parser.add_argument("--bins", type=int, default=150, help="bins along the longer side")
    parser.add_argument("--scale", type=int, default=3, help="pixels along each side of a bin")
    args = parser.parse_args()

    points = []
    with open(args.voltages, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"ir_map: {args.voltages} lacks the columns {sorted(needed)}")
        for number, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                v = float(row["Voltage"])
            except (TypeError, ValueError):
                sys.exit(f"ir_map: {args.voltages} line {number} can't be read: {row}")
            points.append((x, y, abs(v - args.supply)))
    if not points:
        sys.exit(f"ir_map: {args.voltages} holds no voltages")

    x0 = min(p[0] for p in points)
    x1 = max(p[0] for p in points)
    y0 = min(p[1] for p in points)
    y1 = max(p[1] for p in points)
    span = max(x1 - x0, y1 - y0) or 1.0
    step = span / args.bins
    width = max(1, int((x1 - x0) / step) + 1)
    height = max(1, int((y1 - y0) / step) + 1)
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        col = min(width - 1, int((x - x0) / step))
        row = min(height - 1, int((y1 - y) / step))
        if worst[row][col] is None or drop > worst[row][col]:
            worst[row][col] = drop

    limit = args.limit_pct / 100.0 * (args.supply if args.supply > 0 else 0.7)
    bar = 6
    pixels = []
    for row in range(height):
        line = []
        for col in range(width):
            drop = worst[row][col]
            line.append((0, 0, 0) if drop is None else colour(drop / limit))
        fraction = 1.0 - row / max(1, height - 1)
        line.extend([(0, 0, 0)] * 2 + [colour(fraction)] * bar)
        pixels.append(line)
    scaled = []
    for line in pixels:
        wide = [pixel for pixel in line for _ in range(args.scale)]
        scaled.extend([wide] * args.scale)
    write_png(args.out, scaled, (width + 2 + bar) * args.scale, height * args.scale)
    peak = max(p[2] for p in points)
    print(f"ir_map: {len(points)} cells, worst drop {peak * 1000:.2f} mV "
          f"({peak / (args.supply if args.supply > 0 else 0.7) * 100:.3f}%), limit {limit * 1000:.2f} mV, "
          f"{width} x {height} bins of {step:.3f} um, wrote {args.out}")


if __name__ == "__main__":
    main()
