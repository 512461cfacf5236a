#!/usr/bin/env python3
"""Supply feed points for the static IR-drop analysis, read from the layout's DEF.

top: each rail's bumps on a square pitch over its own M9 straps, the VSS rows half a pitch
from the VDD rows. M9 is thin, so a bump feeds its strap over the whole length of its pad,
and each bump gives several points along the strap under the pad.

block: the points where the top's M7 straps cross a partition's M6 supply pins, in the
partition's own coordinates.
"""

import argparse
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    return text, scale, die_box


def special_wires(text, scale):
    """Straight special wires of each supply net: (layer, width, x0, y0, x1, y1) in um."""
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        return {}
    wires = {}
    for block in re.split(r"\n\s*- ", "\n" + section.group(1)):
        name = block.split(None, 1)[0] if block.strip() else ""
        if name not in NETS:
            continue
        found = re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+)[^)]*\) \( (\*|-?\d+) (\*|-?\d+)", block)
        for layer, width, x0, y0, x1, y1 in found:
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            values = [int(value) / scale for value in (width, x0, y0, x1, y1)]
            wires.setdefault(name, []).append((layer, *values))
    return wires


def vertical_straps(wires, layer):
    """x, width, y low and y high of each vertical wire on a layer."""
    straps = []
    for wire_layer, width, x0, y0, x1, y1 in wires:
        if wire_layer == layer and x0 == x1 and y0 != y1:
            straps.append((x0, width, min(y0, y1), max(y0, y1)))
    return sorted(straps)


def horizontal_straps(wires, layer):
    straps = []
    for wire_layer, width, x0, y0, x1, y1 in wires:
        if wire_layer == layer and y0 == y1 and x0 != x1:
            straps.append((y0, width, min(x0, x1), max(x0, x1)))
    return sorted(straps)


def centred_positions(low, high, pitch, centre):
    """Positions on a pitch through centre, from low to high."""
    first = centre - pitch * int((centre - low) // pitch)
    positions = []
    value = first
    while value <= high + 1e-9:
        positions.append(round(value, 4))
        value += pitch
    return positions


def pick_columns(straps, pitch, low, high):
    """Straps a pitch apart between low and high, in the phase with the most of them and then
    the one whose middle lies nearest the middle of that span."""
    xs = sorted({strap[0] for strap in straps})
    best = None
    for start in xs:
        if start - xs[0] >= pitch - 1e-6:
            break
        column = [x for x in xs if abs((x - start) / pitch - round((x - start) / pitch)) < 1e-6
                  and low <= x <= high]
        if not column:
            continue
        middle = (column[0] + column[-1]) / 2
        key = (-len(column), abs(middle - (low + high) / 2), column[0])
        if best is None or key < best[0]:
            best = (key, column)
    return best[1] if best else []


def bump_points(straps, columns, rows, pad, step):
    points = []
    for x in columns:
        strap = [s for s in straps if abs(s[0] - x) < 1e-6]
        for y in rows:
            offsets = [step * k - pad / 2 for k in range(int(round(pad / step)) + 1)]
            bump = [(x, round(y + offset, 4)) for offset in offsets
                    if any(low <= y + offset <= high for _, _, low, high in strap)]
            if bump:
                points.append(bump)
    return points


def write_vsrc(path, points, size, volts):
    with open(path, "w") as out:
        for x, y in points:
            out.write(f"{x:.4f}, {y:.4f}, {size:.4f}, {volts}\n")


def top_command(args):
    text, scale, die = read_def(args.def_file)
    wires = special_wires(text, scale)
    y_centre = (die[1] + die[3]) / 2

    bumps = {}
    for index, net in enumerate(NETS):
        straps = vertical_straps(wires.get(net, []), args.layer)
        if not straps:
            print(f"FAIL no vertical {args.layer} straps of {net} in {args.def_file}")
            return 1
        low = min(strap[2] for strap in straps) + args.pad / 2
        high = max(strap[3] for strap in straps) - args.pad / 2
        row_centre = y_centre + index * args.pitch / 2
        rows = centred_positions(low, high, args.pitch, row_centre)
        columns = pick_columns(straps, args.pitch, die[0] + args.pad / 2, die[2] - args.pad / 2)
        points = bump_points(straps, columns, rows, args.pad, args.step)
        for bump in points:
            for x, y in bump:
                if not any(abs(x - sx) <= width / 2 and low_y <= y <= high_y for sx, width, low_y, high_y in straps):
                    print(f"FAIL point ({x}, {y}) is off the {net} {args.layer} straps")
                    return 1
        bumps[net] = {"columns": columns, "rows": rows, "points": points,
                      "width": min(strap[1] for strap in straps)}

    nearest = min(((xa - xb) ** 2 + (ya - yb) ** 2) ** 0.5
                  for xa in bumps["VDD"]["columns"] for ya in bumps["VDD"]["rows"]
                  for xb in bumps["VSS"]["columns"] for yb in bumps["VSS"]["rows"])
    if nearest < args.pad:
        print(f"FAIL VDD and VSS pads overlap: centres {nearest:.2f} um apart")
        return 1

    source = Path(args.def_file).name
    if args.toml:
        Path(args.toml).parent.mkdir(parents=True, exist_ok=True)
        with open(args.toml, "w") as out:
            out.write(f"# generated by scripts/bumps.py from {source}: {args.pitch:g} um bump pitch a rail, "
                      f"{args.pad:g} um pads, points every {args.step:g} um along the {args.layer} strap under each pad\n")
            for net in NETS:
                out.write(f"sources.{net} = [\n")
                for bump in bumps[net]["points"]:
                    entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in bump)
                    out.write(f"  {entries},\n")
                out.write("]\n")
    if args.vsrc_dir:
        folder = Path(args.vsrc_dir)
        folder.mkdir(parents=True, exist_ok=True)
        for net in NETS:
            flat = [point for bump in bumps[net]["points"] for point in bump]
            volts = args.supply if net == "VDD" else 0.0
            write_vsrc(folder / f"{net}.vsrc", flat, bumps[net]["width"], volts)

    for net in NETS:
        count = len(bumps[net]["points"])
        columns = " ".join(f"{x:.2f}" for x in bumps[net]["columns"])
        rows = " ".join(f"{y:.2f}" for y in bumps[net]["rows"])
        print(f"{net}: {count} bumps, columns {columns}, rows {rows}")
    print(f"nearest VDD and VSS bumps {nearest:.2f} um apart")
    return 0


def placement(text, scale, instance):
    match = re.search(rf"^\s*- {re.escape(instance)} (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    if not match:
        raise ValueError(f"no placed instance {instance}")
    return match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4)


def block_command(args):
    top_text, top_scale, _ = read_def(args.def_file)
    block_text, block_scale, block_die = read_def(args.block_def)
    master, origin_x, origin_y, orient = placement(top_text, top_scale, args.instance)
    width = block_die[2] - block_die[0]
    height = block_die[3] - block_die[1]
    if orient not in ORIENTATIONS:
        print(f"FAIL orientation {orient} of {args.instance}")
        return 1
    top_wires = special_wires(top_text, top_scale)
    block_wires = special_wires(block_text, block_scale)

    for net in NETS:
        straps = vertical_straps(top_wires.get(net, []), args.top_layer)
        pins = horizontal_straps(block_wires.get(net, []), args.pin_layer)
        if not straps or not pins:
            print(f"FAIL no {args.top_layer} straps or {args.pin_layer} pins of {net}")
            return 1
        points = set()
        for y_local, _, x_low, x_high in pins:
            y_top = origin_y + (height - y_local if orient in ("FS", "S") else y_local)
            for x_top, _, y_low, y_high in straps:
                if not y_low <= y_top <= y_high:
                    continue
                x_local = x_top - origin_x
                if orient in ("FN", "S"):
                    x_local = width - x_local
                if x_low <= x_local <= x_high:
                    points.add((round(x_local, 4), y_local))
        if not points:
            print(f"FAIL no {args.top_layer} strap of the top crosses a {net} pin of {args.instance}")
            return 1
        folder = Path(args.vsrc_dir)
        folder.mkdir(parents=True, exist_ok=True)
        volts = args.supply if net == "VDD" else 0.0
        strap_width = min(strap[1] for strap in straps)
        write_vsrc(folder / f"{net}.vsrc", sorted(points), strap_width, volts)
        print(f"{net}: {len(points)} points where {args.top_layer} crosses the {args.pin_layer} pins of "
              f"{args.instance} ({master}, {ORIENTATIONS[orient]})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    top = commands.add_parser("top", help="bumps over the top's straps")
    top.add_argument("--def", dest="def_file", required=True)
    top.add_argument("--layer", default="M9")
    top.add_argument("--pitch", type=float, default=50.0, help="um between bumps of one rail")
    top.add_argument("--pad", type=float, default=16.0, help="um of strap under a bump's pad")
    top.add_argument("--step", type=float, default=4.0, help="um between points under a pad")
    top.add_argument("--supply", type=float, default=0.7)
    top.add_argument("--toml", help="sources for the [power] table of the sign-off configuration")
    top.add_argument("--vsrc-dir", help="folder for NET.vsrc source files of the grid analysis")

    block = commands.add_parser("block", help="a partition fed where the top's straps cross its pins")
    block.add_argument("--def", dest="def_file", required=True, help="the top's DEF")
    block.add_argument("--block-def", required=True)
    block.add_argument("--instance", default="u_quadrant2")
    block.add_argument("--top-layer", default="M7")
    block.add_argument("--pin-layer", default="M6")
    block.add_argument("--supply", type=float, default=0.7)
    block.add_argument("--vsrc-dir", required=True)

    args = parser.parse_args()
    try:
        if args.command == "top":
            return top_command(args)
        return block_command(args)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
