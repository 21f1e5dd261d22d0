#!/usr/bin/env python3
"""Picture of a global route: route guides per gcell against the tracks there, with macro outlines.

Writes a PNG heat map. Each pixel is one gcell; its colour is the share of the routing tracks that the
guides through it take, summed over the routing layers, from blue (empty) through green and yellow to
red (full) and white (over). Macro and partition outlines are drawn in black.
"""
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

import numpy as np

PITCH_UM = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.080}
HORIZONTAL = {"M2", "M4", "M6"}


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    boxes = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", text):
        master = match.group(2)
        if master not in sizes:
            continue
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(match.group(3)) / units, float(match.group(4)) / units
        boxes.append((x, y, x + width, y + height))
    return die, boxes, units


def read_guides(path, units):
    """Yields (layer, x0, y0, x1, y1) in microns."""
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[4] in PITCH_UM:
            x0, y0, x1, y1 = (float(v) / units for v in words[:4])
            yield words[4], x0, y0, x1, y1


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(share):
    stops = [(0.0, (30, 30, 140)), (0.4, (40, 160, 60)), (0.7, (230, 220, 40)), (1.0, (220, 40, 30)), (1.2, (255, 255, 255))]
    share = min(max(share, 0.0), stops[-1][0])
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--tile", type=float, default=2.0, help="pixel size in microns")
    parser.add_argument("--scale", type=int, default=1, help="pixels a tile")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, boxes, units = read_def(args.def_file, sizes)
    layers = args.layers.split(",")
    columns = int((die[2] - die[0]) / args.tile) + 1
    rows = int((die[3] - die[1]) / args.tile) + 1
    demand = np.zeros((rows, columns))
    capacity = np.zeros((rows, columns))
    guides = 0
    for layer, x0, y0, x1, y1 in read_guides(args.guide, units):
        if layer not in layers:
            continue
        # A wire runs along the layer's direction; guides one gcell long are pin access and vias.
        along = (x1 - x0) if layer in HORIZONTAL else (y1 - y0)
        across = (y1 - y0) if layer in HORIZONTAL else (x1 - x0)
        if along <= across * 1.5:
            continue
        guides += 1
        c0, c1 = int((x0 - die[0]) / args.tile), int((x1 - die[0]) / args.tile)
        r0, r1 = int((y0 - die[1]) / args.tile), int((y1 - die[1]) / args.tile)
        tiles_across = max(1, (r1 - r0 + 1) if layer in HORIZONTAL else (c1 - c0 + 1))
        demand[r0:r1 + 1, c0:c1 + 1] += 1.0 / tiles_across
    if guides == 0:
        sys.exit("no route guides on the layers %s in %s" % (args.layers, args.guide))
    tracks = sum(args.tile / PITCH_UM[layer] for layer in layers)
    share = demand / tracks

    rgb = np.zeros((rows, columns, 3))
    for row in range(rows):
        for column in range(columns):
            rgb[row, column] = colour(share[row, column])
    for x0, y0, x1, y1 in boxes:
        c0, c1 = int((x0 - die[0]) / args.tile), min(columns - 1, int((x1 - die[0]) / args.tile))
        r0, r1 = int((y0 - die[1]) / args.tile), min(rows - 1, int((y1 - die[1]) / args.tile))
        rgb[r0:r1 + 1, c0] = rgb[r0:r1 + 1, c1] = 0
        rgb[r0, c0:c1 + 1] = rgb[r1, c0:c1 + 1] = 0
    picture = np.repeat(np.repeat(rgb[::-1], args.scale, axis=0), args.scale, axis=1)
    write_png(args.out, picture)
    print("Route guides %d, %d x %d tiles of %.1f um; track share: mean %.2f, 99th percentile %.2f, tiles over 1.0: %d"
          % (guides, columns, rows, args.tile, share.mean(), np.percentile(share, 99), int((share > 1.0).sum())))


if __name__ == "__main__":
    main()
