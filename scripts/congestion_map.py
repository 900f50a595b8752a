#!/usr/bin/env python3
# =============================================================================
# congestion_map.py : global-route usage map from the route guides
# =============================================================================
"""Draw the share of routing tracks that the global route's guides take.

Usage: congestion_map.py route.guide final.def out.png report.txt MACRO.lef ...

Each tile of 4 x 4 gcells is coloured by the busier direction, horizontal
(M2, M4, M6) or vertical (M3, M5, M7): its guides over its tracks, less the
router's reserve (25 %, 10 % on M6), with M2 to M4 blocked over the SRAMs.
Green is empty, yellow half used, red full; macro outlines are drawn grey.
"""
import re
import struct
import sys
import zlib

import numpy

GCELL = 570
TILE = 4
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
RESERVE = {"M2": 0.25, "M3": 0.25, "M4": 0.25, "M5": 0.25, "M6": 0.10, "M7": 0.25}
HORIZONTAL = ("M2", "M4", "M6")
UNDER_MACRO = ("M2", "M3", "M4")


def read_def(path):
    die = None
    macros = []
    with open(path) as source:
        for line in source:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            match = re.search(r"- \S+ (fakeram\S+) .*(?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", line)
            if match:
                macros.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    return die, macros


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        target.write(chunk(b"IEND", b""))


def main():
    guides, def_path, image = sys.argv[1:4]
    die, macros = read_def(def_path)
    columns = die[0] // GCELL + 1
    rows = die[1] // GCELL + 1
    demand = {layer: numpy.zeros((rows, columns)) for layer in PITCH}

    # guides, one track in each gcell that a guide runs through along its
    # layer's direction; a guide of one gcell is a via or pin access and
    # takes no track across a gcell edge
    with open(guides) as source:
        for line in source:
            words = line.split()
            if len(words) != 5 or words[4] not in PITCH:
                continue
            x0, y0, x1, y1 = (int(word) for word in words[:4])
            along = x1 - x0 if words[4] in HORIZONTAL else y1 - y0
            if along <= GCELL:
                continue
            demand[words[4]][y0 // GCELL:(y1 - 1) // GCELL + 1, x0 // GCELL:(x1 - 1) // GCELL + 1] += 1

    # tracks of each gcell, none under a macro on M2 to M4
    blocked = numpy.zeros((rows, columns), dtype=bool)
    sizes = macro_sizes(sys.argv[5:])
    for master, x, y, orientation in macros:
        width, height = sizes[master]
        blocked[y // GCELL:(y + height) // GCELL + 1, x // GCELL:(x + width) // GCELL + 1] = True
    usage = {}
    for direction in ("horizontal", "vertical"):
        layers = [layer for layer in PITCH if (layer in HORIZONTAL) == (direction == "horizontal")]
        used = numpy.zeros((rows, columns))
        tracks = numpy.zeros((rows, columns))
        for layer in layers:
            capacity = numpy.full((rows, columns), GCELL / 1000.0 / PITCH[layer] * (1.0 - RESERVE[layer]))
            if layer in UNDER_MACRO:
                capacity[blocked] = 0.0
            used += demand[layer]
            tracks += capacity
        shape = (rows // TILE, TILE, columns // TILE, TILE)
        used = used[:shape[0] * TILE, :shape[2] * TILE].reshape(shape).sum(axis=(1, 3))
        tracks = tracks[:shape[0] * TILE, :shape[2] * TILE].reshape(shape).sum(axis=(1, 3))
        usage[direction] = numpy.where(tracks > 0, used / numpy.maximum(tracks, 1e-9), 0.0)
    share = numpy.maximum(usage["horizontal"], usage["vertical"])

    # green, yellow, red; north up, 3 pixels a tile
    scale = 3
    level = numpy.clip(share, 0.0, 1.0)
    red = numpy.where(level < 0.5, 510 * level, 255)
    green = numpy.where(level < 0.5, 200, 200 - 400 * (level - 0.5))
    pixels = numpy.stack([red, numpy.clip(green, 0, 255), numpy.full(level.shape, 40.0)], axis=2)[::-1]
    pixels = pixels.repeat(scale, axis=0).repeat(scale, axis=1)
    tile = GCELL * TILE / scale
    height = pixels.shape[0]
    for master, x, y, orientation in macros:
        width, depth = sizes[master]
        left, right = int(x / tile), min(int((x + width) / tile), pixels.shape[1] - 1)
        bottom, top = height - 1 - min(int(y / tile), height - 1), height - 1 - min(int((y + depth) / tile), height - 1)
        pixels[top:bottom + 1, left] = pixels[top:bottom + 1, right] = 90
        pixels[top, left:right + 1] = pixels[bottom, left:right + 1] = 90
    png(image, pixels)

    lines = []
    for direction in ("horizontal", "vertical"):
        values = usage[direction]
        worst = numpy.unravel_index(numpy.argmax(values), values.shape)
        lines.append("congestion_map: %s, tiles over 80 %%: %d of %d, worst %.0f %% at (%.1f, %.1f) um" % (
            direction, int((values > 0.8).sum()), values.size, 100.0 * values.max(),
            (worst[1] + 0.5) * GCELL * TILE / 1000.0, (worst[0] + 0.5) * GCELL * TILE / 1000.0))
    for line in lines:
        print(line)
    with open(sys.argv[4], "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
