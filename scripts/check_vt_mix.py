#!/usr/bin/env python3
"""Holds the share of SLVT cells in each level's netlist to its limit, unless signoff/pending lists
the miss under vt_mix_LEVEL.

Counted are the instances of ASAP7 standard cells in the level's own module, whatever their function.
Tap, fill and decap cells are left out, and so are macros and partition instances.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from open_items import pending_keys

SLVT_LIMIT_PCT = 28.0

STANDARD_CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}
INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")


class Unreadable(Exception):
    pass


def module_statements(text, name):
    """The statements of one module, comments removed."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(name)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Unreadable(f"no module {name}")
    body = match.group(1)
    # the port list ends with the first semicolon
    return [statement.strip() for statement in body.split(";")[1:] if statement.strip()]


def count_masters(path, level):
    masters = Counter()
    for statement in module_statements(path.read_text(), level):
        first = statement.split(None, 1)[0]
        if first in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Unreadable(f"{path}: cannot read the statement: {statement[:120]}")
        masters[match.group(1)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="LEVEL=NETLIST, LEVEL being the module")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    listed = pending_keys(Path(args.pending))
    failures = 0
    for item in args.level:
        level, netlist = item.split("=", 1)
        path = Path(netlist)
        try:
            if not path.exists():
                raise Unreadable(f"no netlist {netlist}")
            masters = count_masters(path, level)
        except Unreadable as error:
            print(f"FAIL {level}: {error}")
            failures += 1
            continue

        flavors = Counter()
        physical = 0
        other = Counter()
        for master, count in masters.items():
            match = STANDARD_CELL.match(master)
            if match and PHYSICAL_ONLY.match(master):
                physical += count
            elif match:
                flavors[FLAVOR[match.group(1)]] += count
            else:
                other[master] += count
        cells = sum(flavors.values())
        if cells == 0:
            print(f"FAIL {level}: no standard cell in {netlist}")
            failures += 1
            continue

        share = 100.0 * flavors["SLVT"] / cells
        mix = ", ".join(f"{flavor} {flavors[flavor]}" for flavor in sorted(flavors))
        left_out = f"{physical} tap, fill and decap cells"
        if other:
            left_out += ", " + ", ".join(f"{count} {master}" for master, count in sorted(other.items()))
        text = f"SLVT {share:.1f}% of {cells} standard cells ({mix}), limit {SLVT_LIMIT_PCT:.0f}%; left out {left_out}"
        key = f"vt_mix_{level}"
        if share <= SLVT_LIMIT_PCT:
            print(f"PASS {level}: {text}")
        elif key in listed:
            print(f"OPEN {level}: {text}, listed as {key}")
        else:
            print(f"FAIL {level}: {text}, not listed in {args.pending}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
