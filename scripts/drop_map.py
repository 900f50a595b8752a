#!/usr/bin/env python3
# =============================================================================
# drop_map.py : static drop maps of both rails as one PNG
# =============================================================================
"""Usage: drop_map.py --vss VSS.voltage.csv --vdd VDD.voltage.csv --supply 0.7 --out map.png

Each map bins the drop of every supply pin into 1 um squares (the worst pin
of each square), VSS on the left and VDD on the right. An SRAM's current
enters at one point, which is drawn as a 7 um square so that it shows. Colours run from blue
(no drop) through green and yellow to red at 3 % of the supply; squares
without a pin stay black.
"""

import argparse
import csv
import struct
import zlib

LIMIT = 0.03
SCALE = 2
GAP = 8


def read_drops(path, rail, supply):
    drops = {}
    worst = (0.0, None)
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = voltage if rail == "VSS" else supply - voltage
            x = int(float(row["X location"]))
            y = int(float(row["Y location"]))
            if drop > worst[0]:
                worst = (drop, (x, y))
            size = 3 if row["Instance"].endswith("u_macro") else 0
            for key in [(x + dx, y + dy) for dx in range(-size, size + 1) for dy in range(-size, size + 1)]:
                drops[key] = max(drop, drops.get(key, 0.0))
    return drops, worst


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 190, 90)), (0.66, (240, 220, 40)), (1.0, (230, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vss", required=True)
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    results = [read_drops(args.vss, "VSS", args.supply), read_drops(args.vdd, "VDD", args.supply)]
    maps = [drops for drops, _ in results]
    if not all(maps):
        raise SystemExit("drop_map: a voltage file has no pins")
    width = max(x for drops in maps for x, _ in drops) + 1
    height = max(y for drops in maps for _, y in drops) + 1
    full_width = (2 * width + GAP) * SCALE
    pixels = [[(0, 0, 0)] * full_width for _ in range(height * SCALE)]
    for index, drops in enumerate(maps):
        left = index * (width + GAP)
        for (x, y), drop in drops.items():
            rgb = colour(drop / (LIMIT * args.supply))
            for dy in range(SCALE):
                row = pixels[(height - 1 - y) * SCALE + dy]
                for dx in range(SCALE):
                    row[(left + x) * SCALE + dx] = rgb
        drop, (x, y) = results[index][1]
        print(f"drop_map: {('VSS', 'VDD')[index]} worst {1000 * drop:.2f} mV "
              f"({100 * drop / args.supply:.2f} %) at ({x}, {y}) um")
    write_png(args.out, full_width, height * SCALE, pixels)


if __name__ == "__main__":
    main()
