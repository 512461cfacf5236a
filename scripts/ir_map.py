#!/usr/bin/env python3
"""Picture of a level's static drop: each instance supply pin of a voltage file from scripts/ir_bist.tcl,
coloured from blue (no drop) to red (--scale percent of the supply and over), on the die with a colour bar
along its right edge. Places without a pin, such as macros, stay grey."""

import argparse
import csv
import fnmatch
import struct
import sys
import zlib
from pathlib import Path

import numpy

PALETTE = numpy.array([(48, 64, 160), (40, 150, 220), (60, 190, 120), (240, 220, 60), (240, 130, 40), (200, 30, 30)], float)


def colours(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(PALETTE) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(PALETTE) - 1)
    weight = (position - low)[..., None]
    return (PALETTE[low] * (1 - weight) + PALETTE[high] * weight).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="NET.csv of scripts/ir_bist.tcl")
    parser.add_argument("--net", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its die")
    parser.add_argument("--scale", type=float, required=True, help="drop in percent of the supply shown as red")
    parser.add_argument("--pixel", type=float, default=0.5, help="um a pixel")
    parser.add_argument("--block", default="", help="instances drawn as a large square, such as u_quadrant*")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die = None
    with open(args.def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(words[index]) / scale for index in (2, 3, 6, 7)]
                break
    if die is None:
        print(f"FAIL {args.def_file}: no DIEAREA")
        return 1
    width_um, height_um = die[2] - die[0], die[3] - die[1]
    width = int(width_um / args.pixel) + 1
    height = int(height_um / args.pixel) + 1
    drops = numpy.full((height, width), -1.0)
    blocks = []
    count = 0
    with open(args.voltages, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, [""])[0] != "Instance":
            print(f"FAIL {args.voltages}: no voltage header")
            return 1
        for row in rows:
            if len(row) != 6:
                print(f"FAIL {args.voltages}: unreadable line {row}")
                return 1
            volts = float(row[5])
            drop = 100 * ((args.supply - volts) if args.net == "VDD" else volts) / args.supply
            column = min(width - 1, max(0, int(float(row[3]) / args.pixel)))
            line = min(height - 1, max(0, height - 1 - int(float(row[4]) / args.pixel)))
            drops[line, column] = max(drops[line, column], drop)
            if args.block and fnmatch.fnmatchcase(row[0], args.block):
                blocks.append((line, column, drop))
            count += 1
    if count == 0:
        print(f"FAIL {args.voltages}: no pins")
        return 1

    # a pin marks the cell around it: spread each value over its neighbours
    spread = drops.copy()
    for shift_y in (-1, 0, 1):
        for shift_x in (-1, 0, 1):
            spread = numpy.maximum(spread, numpy.roll(numpy.roll(drops, shift_y, 0), shift_x, 1))
    # a hardened block draws its current at one node, which a square of 12 um marks
    half = int(6 / args.pixel)
    for line, column, drop in blocks:
        spread[max(0, line - half):line + half + 1, max(0, column - half):column + half + 1] = drop
    image = numpy.full((height, width + 24, 3), 255, numpy.uint8)
    image[:, :width] = 160
    covered = spread >= 0
    image[:, :width][covered] = colours(spread[covered] / args.scale)
    bar = colours(numpy.linspace(1.0, 0.0, height))
    image[:, width + 8:width + 24] = bar[:, None, :]
    write_png(args.output, image)
    print(f"{args.output}: {count} pins, worst {drops.max():.3f}%, red at {args.scale:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
