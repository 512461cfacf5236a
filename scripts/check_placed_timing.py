#!/usr/bin/env python3
"""Holds each placed level's setup slack at SS to zero, unless signoff/pending lists the miss.

A level's miss is listed under the key placed_slack_LEVEL (no colon: the key is the
project's own). A report without both figures fails.
"""

import argparse
import re
import sys
from pathlib import Path


def read_figures(report):
    text = report.read_text()
    worst = re.search(r"^worst slack max (-?[0-9.]+)", text, re.M)
    total = re.search(r"^tns max (-?[0-9.]+)", text, re.M)
    if not worst or not total:
        return None
    return float(worst.group(1)), float(total.group(1))


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="LEVEL=REPORT")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    listed = pending_keys(Path(args.pending))
    failures = 0
    for item in args.level:
        level, report = item.split("=", 1)
        path = Path(report)
        figures = read_figures(path) if path.exists() else None
        if figures is None:
            print(f"FAIL {level}: no worst slack and TNS in {report}")
            failures += 1
            continue
        worst, total = figures
        key = f"placed_slack_{level}"
        if worst >= 0:
            print(f"PASS {level}: placed WNS {worst:+.1f} ps, TNS {total:.1f} ps")
        elif key in listed:
            print(f"OPEN {level}: placed WNS {worst:+.1f} ps, TNS {total:.1f} ps, listed as {key}")
        else:
            print(f"FAIL {level}: placed WNS {worst:+.1f} ps, TNS {total:.1f} ps, not listed in {args.pending}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
