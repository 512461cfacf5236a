#!/usr/bin/env python3
"""Holds each routed level to no router violation, unless signoff/pending lists the count.

The count is the last 'router violations N' line of the level's ECO summary, the database that the
final stage reads. A level's miss is listed under the key routed_drc_LEVEL. A summary without the
line fails.
"""

import argparse
import re
import sys
from pathlib import Path

from open_items import pending_keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="LEVEL=SUMMARY")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    listed = pending_keys(Path(args.pending))
    failures = 0
    for item in args.level:
        level, summary = item.split("=", 1)
        path = Path(summary)
        counts = re.findall(r"^router violations (\d+)$", path.read_text(), re.M) if path.exists() else []
        if not counts:
            print(f"FAIL {level}: no router violation count in {summary}")
            failures += 1
            continue
        violations = int(counts[-1])
        key = f"routed_drc_{level}"
        if violations == 0:
            print(f"PASS {level}: no router violations")
        elif key in listed:
            print(f"OPEN {level}: {violations} router violations, listed as {key}")
        else:
            print(f"FAIL {level}: {violations} router violations, not listed in {args.pending}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
