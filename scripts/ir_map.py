#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_map.py  static IR drop map of one rail as a PNG
# ---------------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib


def fail(message):
    print(f"ir_map: error: {message}")
    sys.exit(2)


# ---------------------------------------------------------------- colours
# Blue at no drop, through green and yellow, to red at the limit or beyond.
STOPS = [(0.0, (40, 60, 200)), (0.35, (40, 200, 80)), (0.7, (240, 220, 40)), (1.0, (220, 40, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Render a rail's node voltages as a drop map.")
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, required=True, help="nominal rail voltage")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent, shown as red")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground, its rise is the drop")
    parser.add_argument("--bins", type=int, default=150, help="bins across the rail's width")
    parser.add_argument("--scale", type=int, default=4, help="pixels for each bin")
    args = parser.parse_args()

    points = []
    try:
        with open(args.voltages, newline="") as handle:
            for row in csv.DictReader(handle):
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
                drop = volts if args.ground else args.supply - volts
                points.append((x, y, 100.0 * drop / args.supply))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {args.voltages}: {error}")
    if not points:
        fail(f"{args.voltages} holds no node")

    x_low = min(p[0] for p in points)
    x_high = max(p[0] for p in points)
    y_low = min(p[1] for p in points)
    y_high = max(p[1] for p in points)
    span_x = max(x_high - x_low, 1e-6)
    span_y = max(y_high - y_low, 1e-6)
    width = args.bins
    height = max(1, round(width * span_y / span_x))

    # worst drop in each bin
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = min(width - 1, int((x - x_low) / span_x * width))
        row = min(height - 1, int((y_high - y) / span_y * height))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    rows = []
    for line in worst:
        pixels = []
        for drop in line:
            rgb = (255, 255, 255) if drop is None else colour(drop / args.limit)
            pixels.extend(rgb * args.scale)
        rows.extend([pixels] * args.scale)
    write_png(args.output, width * args.scale, height * args.scale, rows)

    peak = max(p[2] for p in points)
    print(f"FIGURE ir_map_peak_drop_pct {peak:.3f}")
    print(f"ir_map: {len(points)} nodes, {width} x {height} bins, red at {args.limit}%, written {args.output}")


if __name__ == "__main__":
    main()
