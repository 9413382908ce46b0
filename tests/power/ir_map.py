#!/usr/bin/env python3
"""Map of the static drop of one rail, from the voltage file of the IR run."""

import argparse
import csv
import struct
import sys
import zlib

import numpy


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


# Blue at no drop through green and yellow to red at the limit and above
def colour(fraction):
    stops = numpy.array([[20, 40, 160], [20, 170, 90], [240, 220, 40], [220, 30, 30]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return stops[low] * (1 - weight) + stops[low + 1] * weight


def read_drops(path, net, supply):
    """Instances, x, y (um) and drop (V) of every node in a voltage file."""
    names, xs, ys, drops = [], [], [], []
    with open(path) as table:
        reader = csv.DictReader(table)
        missing = {"Instance", "X location", "Y location", "Voltage"} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"ir_map: {path} has no column {', '.join(sorted(missing))}")
        for row in reader:
            try:
                volts = float(row["Voltage"])
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
            except (TypeError, ValueError):
                sys.exit(f"ir_map: {path}: unparsed line {row}")
            names.append(row["Instance"])
            drops.append(supply - volts if net == "VDD" else volts)
    if not drops:
        sys.exit(f"ir_map: no nodes in {path}")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


def draw(png, xs, ys, drops, supply, limit_pct, width=240, bins=60):
    # Worst drop in each bin, bins without a cell in grey, then scaled up
    x0, x1, y0, y1 = xs.min(), xs.max(), ys.min(), ys.max()
    step = max((x1 - x0) / bins, 1e-6)
    bins_y = int((y1 - y0) / step) + 1
    columns = numpy.minimum(((xs - x0) / step).astype(int), bins - 1)
    rows = bins_y - 1 - ((ys - y0) / step).astype(int)
    worst = numpy.full((bins_y, bins), -1.0)
    numpy.maximum.at(worst, (rows, columns), drops)
    limit = supply * limit_pct / 100.0
    pixels = colour(worst / limit)
    pixels[worst < 0] = [200, 200, 200]
    scale = max(1, width // bins)
    pixels = pixels.repeat(scale, axis=0).repeat(scale, axis=1)

    # Worst point framed in black
    peak = drops.argmax()
    top, left = rows[peak] * scale, columns[peak] * scale
    frame = max(3, scale // 2)
    box = (slice(max(0, top - frame), top + scale + frame), slice(max(0, left - frame), left + scale + frame))
    inner = pixels[box].copy()
    pixels[box] = [0, 0, 0]
    pixels[box][2:-2, 2:-2] = inner[2:-2, 2:-2]
    write_png(png, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True, help="drop drawn in full red")
    parser.add_argument("--width", type=int, default=240)
    parser.add_argument("--bins", type=int, default=60, help="bins across the width")
    args = parser.parse_args()

    names, xs, ys, drops = read_drops(args.voltages, args.net, args.supply)
    draw(args.png, xs, ys, drops, args.supply, args.limit_pct, args.width, args.bins)
    peak = drops.argmax()
    print(f"{args.net}: worst {1e3 * drops[peak]:.2f} mV ({100 * drops[peak] / args.supply:.2f}% of "
          f"{args.supply:.2f} V) at {xs[peak]:.1f}, {ys[peak]:.1f} um ({names[peak]}); "
          f"red at {args.limit_pct}%; {args.png}")


if __name__ == "__main__":
    main()
