#!/usr/bin/env python3
"""Holds each level's static drop to its share of the 3% limit, and the sum of the levels' drops on
each rail to the whole limit, at the load that the analysis ran at.

A level's share is the load scale times the level's ir_drop_pct in signoff/LEVEL.limits.toml
(0.75% and 2.25% at 1.25 times the load), and the sum's limit is the load scale times the sum of the
levels' ir_drop_pct (3% at 1.25 times the load). The sum adds the worst drop of each level, wherever
they lie. A miss is excused where signoff/pending lists it under ir_LOAD_LEVEL or ir_LOAD_sum
(ir_bist_cgp_top, say; no colon: the keys are the project's own).

Each level's folder holds what scripts/ir_bist.tcl writes: summary.txt, VDD.csv and VSS.csv with
the voltage of every instance supply pin, and layers.txt with each layer's share of the worst drop
where it was asked for. A missing or unreadable file fails.
"""

import argparse
import csv
import sys
import tomllib
from pathlib import Path

from open_items import pending_keys

NETS = ("VDD", "VSS")


def read_summary(path):
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            values[" ".join(words[:-1])] = words[-1]
    return values


def worst_pin(path, net, supply):
    """Largest drop in volts over the net's instance pins, with its pin and place."""
    worst = None
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 6 or header[0] != "Instance":
            raise ValueError(f"{path}: no voltage header")
        count = 0
        for row in rows:
            if len(row) != 6:
                raise ValueError(f"{path}: unreadable line {row}")
            instance, terminal, layer, x, y, voltage = row
            volts = float(voltage)
            drop = supply - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, f"{instance}/{terminal}", layer, float(x), float(y))
            count += 1
    if worst is None:
        raise ValueError(f"{path}: no pins")
    return worst, count


def read_layers(path):
    """Each rail's layer shares in volts, from a layers.txt."""
    shares = {net: [] for net in NETS}
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "share" and len(words) == 4 and words[1] in shares:
            shares[words[1]].append((words[2], float(words[3])))
        elif words and words[0] not in ("worst", "sum", "share"):
            raise ValueError(f"{path}: unreadable line {line!r}")
    return shares


def read_level(level, folder, limits_dir):
    limits = tomllib.loads((Path(limits_dir) / f"{level}.limits.toml").read_text())
    summary = read_summary(folder / "summary.txt")
    result = {
        "share": float(limits["limits"]["ir_drop_pct"]),
        "load": summary["load"],
        "scale": float(summary["load_scale"]),
        "supply": float(summary["supply_v"]),
        "corner": summary.get("corner"),
        "power": float(summary["power_w total"]),
        "estimated": (int(summary.get("estimated_cells", "0")), float(summary.get("power_w estimated", "0"))),
        "nets": {},
        "layers": None,
    }
    for net in NETS:
        if int(summary.get(f"feeds {net}", "0")) == 0:
            raise ValueError(f"no feed points for {net}")
        result["nets"][net] = worst_pin(folder / f"{net}.csv", net, result["supply"])
    if (folder / "layers.txt").exists():
        result["layers"] = read_layers(folder / "layers.txt")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="LEVEL=FOLDER")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--limits", default="signoff", help="folder of LEVEL.limits.toml")
    args = parser.parse_args()

    listed = pending_keys(Path(args.pending))
    failures = 0
    levels = {}
    for item in args.level:
        level, folder = item.split("=", 1)
        try:
            levels[level] = read_level(level, Path(folder), args.limits)
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL {level}: cannot read the analysis in {folder}: {error}")
            failures += 1

    for level, result in levels.items():
        limit = result["scale"] * result["share"]
        key = f"ir_{result['load']}_{level}"
        print(f"{level}: {result['load']} load times {result['scale']:g}, {result['corner']} corner at "
              f"{result['supply']} V, {result['power'] * 1e3:.1f} mW, limit {limit:.2f}%")
        if result["estimated"][0]:
            count, watts = result["estimated"]
            print(f"     {level}: {count} cells ({watts * 1e3:.2f} mW) missing from the power table take the BIST activity")
        for net in NETS:
            (drop, pin, layer, x, y), count = result["nets"][net]
            percent = 100 * drop / result["supply"]
            text = (f"{net} {percent:.3f}% ({drop * 1e3:.2f} mV) at {pin} on {layer} ({x:.2f}, {y:.2f}), "
                    f"{count} pins")
            if percent <= limit:
                print(f"PASS {level} {text}")
            elif key in listed:
                print(f"OPEN {level} {text}, listed as {key}")
            else:
                print(f"FAIL {level} {text}, over {limit:.2f}% and not listed in {args.pending}")
                failures += 1
            if result["layers"]:
                parts = ", ".join(f"{name} {share * 1e3:.2f}" for name, share in result["layers"][net])
                print(f"     {level} {net} by layer (mV): {parts}")

    if len(levels) > 1 and len(levels) == len(args.level):
        loads = {(result["load"], result["scale"], result["supply"]) for result in levels.values()}
        if len(loads) != 1:
            print(f"FAIL sum: the levels ran at different loads or supplies: {sorted(loads)}")
            return 1
        load, scale, supply = loads.pop()
        limit = scale * sum(result["share"] for result in levels.values())
        key = f"ir_{load}_sum"
        for net in NETS:
            parts = {level: 100 * result["nets"][net][0][0] / supply for level, result in levels.items()}
            total = sum(parts.values())
            text = f"{net} {total:.3f}% (" + " + ".join(f"{level} {percent:.3f}%" for level, percent in parts.items()) + ")"
            if total <= limit:
                print(f"PASS sum {text}, limit {limit:.2f}%")
            elif key in listed:
                print(f"OPEN sum {text}, over {limit:.2f}%, listed as {key}")
            else:
                print(f"FAIL sum {text}, over {limit:.2f}% and not listed in {args.pending}")
                failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
