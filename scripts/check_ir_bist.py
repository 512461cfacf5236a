#!/usr/bin/env python3
"""Holds each level's static drop at 1.25 times the concurrent-BIST load to its share of the
3% limit, that is 1.25 times the level's ir_drop_pct in signoff/LEVEL.limits.toml, unless
signoff/pending lists the miss.

A level's miss is listed under the key ir_bist_LEVEL (ir_bist_cgp_top, say; no colon: the key is
the project's own). Each level's folder holds what scripts/ir_bist.tcl writes: summary.txt and
VDD.csv and VSS.csv with the voltage of every instance supply pin. A missing or unreadable file
fails.
"""

import argparse
import csv
import sys
import tomllib
from pathlib import Path

from open_items import pending_keys

MARGIN = 1.25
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="LEVEL=FOLDER")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--limits", default="signoff", help="folder of LEVEL.limits.toml")
    args = parser.parse_args()

    listed = pending_keys(Path(args.pending))
    failures = 0
    for item in args.level:
        level, folder = item.split("=", 1)
        folder = Path(folder)
        try:
            limits = tomllib.loads((Path(args.limits) / f"{level}.limits.toml").read_text())
            limit = MARGIN * float(limits["limits"]["ir_drop_pct"])
            summary = read_summary(folder / "summary.txt")
            supply = float(summary["supply_v"])
            power = float(summary["power_w total"])
            results = {}
            for net in NETS:
                if int(summary.get(f"feeds {net}", "0")) == 0:
                    raise ValueError(f"no feed points for {net}")
                results[net] = worst_pin(folder / f"{net}.csv", net, supply)
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL {level}: cannot read the analysis in {folder}: {error}")
            failures += 1
            continue

        key = f"ir_bist_{level}"
        print(f"{level}: {summary.get('corner')} corner at {supply} V, {power * 1e3:.1f} mW "
              f"(load scale {summary.get('load_scale')}), limit {limit:.2f}%")
        for net in NETS:
            (drop, pin, layer, x, y), count = results[net]
            percent = 100 * drop / supply
            text = (f"{net} {percent:.3f}% ({drop * 1e3:.2f} mV) at {pin} on {layer} ({x:.2f}, {y:.2f}), "
                    f"{count} pins")
            if percent <= limit:
                print(f"PASS {level} {text}")
            elif key in listed:
                print(f"OPEN {level} {text}, listed as {key}")
            else:
                print(f"FAIL {level} {text}, over {limit:.2f}% and not listed in {args.pending}")
                failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
