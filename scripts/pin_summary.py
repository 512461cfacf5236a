#!/usr/bin/env python3
"""Summarize the pins of a placed level by side, bus, layer and order, from its DEF."""

import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")
BUS = re.compile(r"^(.*)\[(\d+)\]$")


class PinError(Exception):
    pass


def read_pins(path):
    """(die width, die height, database units, pins), each pin a dict of name, direction, x, y and layers."""
    units = None
    die = None
    pins = []
    current = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = PIN.match(line)
                if match:
                    current = {"name": match.group(1), "special": "SPECIAL" in line, "layers": set(),
                               "direction": (re.search(r"DIRECTION\s+(\S+)", line) or [None, ""])[1]}
                    pins.append(current)
                    continue
                if current is None:
                    continue
                current["layers"].update(LAYER.findall(line))
                placed = PLACED.search(line)
                if placed:
                    current["x"], current["y"] = int(placed.group(1)), int(placed.group(2))
    if units is None or die is None:
        raise PinError("%s: no UNITS or DIEAREA line" % path)
    if not pins:
        raise PinError("%s: no PINS section" % path)
    for pin in pins:
        if "x" not in pin or not pin["layers"]:
            raise PinError("%s: pin %s has no placement or layer" % (path, pin["name"]))
    return die[0], die[1], units, pins


def side_of(pin, width, height):
    distances = {"west": pin["x"], "east": width - pin["x"], "south": pin["y"], "north": height - pin["y"]}
    return min(distances, key=distances.get)


def index_runs(sequence):
    """Bit indices in pin order as runs of consecutive bits, such as 0..15, 32..47."""
    runs = [[sequence[0]]]
    for index in sequence[1:]:
        run = runs[-1]
        step = run[-1] - run[-2] if len(run) > 1 else None
        if abs(index - run[-1]) == 1 and step in (None, index - run[-1]):
            run.append(index)
        else:
            runs.append([index])
    return [str(run[0]) if len(run) == 1 else "%d..%d" % (run[0], run[-1]) for run in runs]


def summarize(width, height, units, pins):
    lines = ["die %.3f x %.3f um, %d pins" % (width / units, height / units, len(pins)), ""]
    groups = defaultdict(list)
    supplies = []
    for pin in pins:
        if pin["special"]:
            supplies.append(pin)
            continue
        match = BUS.match(pin["name"])
        bus, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups[(side_of(pin, width, height), bus)].append((index, pin))

    header = "%-6s %-22s %5s %-6s %-8s %16s  %s" % ("side", "port", "bits", "dir", "layers", "span (um)", "order")
    lines += [header, "-" * len(header)]
    along = {"south": "x", "north": "x", "west": "y", "east": "y"}
    for side in ("south", "north", "west", "east"):
        members = sorted(((key, value) for key, value in groups.items() if key[0] == side),
                         key=lambda item: min(pin[along[side]] for index, pin in item[1]))
        for (side_name, bus), bits in members:
            axis = along[side]
            positions = [pin[axis] for index, pin in bits]
            layers = ",".join(sorted({layer for index, pin in bits for layer in pin["layers"]}))
            order = ""
            indexed = sorted((pin[axis], index) for index, pin in bits if index is not None)
            if len(indexed) > 1:
                order = "%s, %s" % (", ".join(index_runs([index for position, index in indexed])),
                                    "west to east" if axis == "x" else "south to north")
            lines.append("%-6s %-22s %5d %-6s %-8s %7.2f-%-8.2f  %s" % (
                side, bus, len(bits), bits[0][1]["direction"].lower()[:6], layers,
                min(positions) / units, max(positions) / units, order))
    for pin in supplies:
        lines.append("%-6s %-22s %5s %-6s %-8s %16s  %s" % (
            "area", pin["name"], "-", "inout", ",".join(sorted(pin["layers"])), "-", "supply straps"))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        text = summarize(*read_pins(arguments.def_file))
    except (PinError, OSError) as error:
        print("pin summary: %s" % error, file=sys.stderr)
        return 1
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
