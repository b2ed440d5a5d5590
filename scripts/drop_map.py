#!/usr/bin/env python3
"""Static drop map of one supply net as a small PNG, from sign-off's ir voltages.

usage: drop_map.py VOLTAGE_CSV NOMINAL_V OUT_PNG [--um-per-pixel 0.5] [--full-scale-mv 3]
"""
import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    # Blue (no drop) through green and yellow to red (full scale)
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, c0), (high, c1) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("nominal", type=float)
    parser.add_argument("output")
    parser.add_argument("--um-per-pixel", type=float, default=0.5)
    parser.add_argument("--full-scale-mv", type=float, default=3.0)
    args = parser.parse_args()

    points = []
    with open(args.voltages) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"drop_map: no voltages in {args.voltages}")

    width = int(max(p[0] for p in points) / args.um_per_pixel) + 1
    height = int(max(p[1] for p in points) / args.um_per_pixel) + 1
    worst = {}
    for x, y, volts in points:
        key = (int(x / args.um_per_pixel), int(y / args.um_per_pixel))
        drop = abs(args.nominal - volts) * 1000.0
        worst[key] = max(worst.get(key, 0.0), drop)

    rows = []
    for j in range(height - 1, -1, -1):
        row = []
        for i in range(width):
            if (i, j) in worst:
                row.extend(colour(worst[(i, j)] / args.full_scale_mv))
            else:
                row.extend((235, 235, 235))
        rows.append(row)
    write_png(args.output, width, height, rows)
    peak = max(worst.values())
    print(f"drop_map: {len(points)} points, worst {peak:.3f} mV ({100 * peak / 1000 / args.nominal:.3f}%), "
          f"{width} x {height} pixels, full scale {args.full_scale_mv} mV")


if __name__ == "__main__":
    main()
