#!/usr/bin/env python3
"""Holds each level's setup slack, and its hold slack where the report has it, to zero,
unless signoff/pending lists the miss.

A level's miss is listed under the key STAGE_slack_LEVEL (placed_slack_cgp_top, say; no
colon: the key is the project's own). A report without its setup figures fails.
"""

import argparse
import re
import sys
from pathlib import Path

from open_items import pending_keys


def read_figures(report):
    text = report.read_text()
    worst = re.search(r"^worst slack max (-?[0-9.]+)", text, re.M)
    total = re.search(r"^tns max (-?[0-9.]+)", text, re.M)
    hold = re.search(r"^worst slack min (-?[0-9.]+)", text, re.M)
    if not worst or not total:
        return None
    return float(worst.group(1)), float(total.group(1)), float(hold.group(1)) if hold else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="LEVEL=REPORT")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", default="placed", help="placed, cts or routed, the first word of the key")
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
        worst, total, hold = figures
        key = f"{args.stage}_slack_{level}"
        text = f"{args.stage} setup WNS {worst:+.1f} ps, TNS {total:.1f} ps"
        if hold is not None:
            text += f", hold WNS {hold:+.1f} ps"
        if worst >= 0 and (hold is None or hold >= 0):
            print(f"PASS {level}: {text}")
        elif key in listed:
            print(f"OPEN {level}: {text}, listed as {key}")
        else:
            print(f"FAIL {level}: {text}, not listed in {args.pending}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
