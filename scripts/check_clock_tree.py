#!/usr/bin/env python3
"""Holds the flat design's clock tree to its insertion and skew limits at each corner, unless
signoff/pending lists the miss.

A flop's latency is taken midway between its early and late clock arrival, so that the on-chip
variation derates cancel. Skew within a level is the spread of latency over one placed block (the top,
or one copy of the partition), and skew across levels the largest gap between a top flop and a flop of
one partition copy. The tree is skewed on purpose: at SS each partition copy's mean latency must lie 30 to
80 ps after the top's. Keys: clock_insertion_LEVEL_CLOCK_CORNER, clock_skew_LEVEL_CLOCK_CORNER,
clock_skew_across_CLOCK_CORNER and clock_order_across_CLOCK_CORNER, where CORNER is slow or fast for the
functional mode and MODE_slow or MODE_fast for the others.
"""

import argparse
import sys
from pathlib import Path

from open_items import pending_keys

TOP = "cgp_top"
PARTITION = "cgp_quadrant"
MAIN_CLOCK = "clk"
TOP_CLOCKS = ("clk", "aclk", "tck")

# ps from the top's clock pin; windows are the plan's and only reported
INSERTION_LIMIT = {TOP: 380.0, PARTITION: 640.0}
LEVEL_SKEW_LIMIT = 60.0
ACROSS_SKEW_LIMIT = 120.0
WINDOW = {TOP: (0.0, 360.0), PARTITION: (0.0, 640.0)}
ORDER_WINDOW = (30.0, 80.0)
ORDER_CORNER = "slow"


class Unreadable(Exception):
    pass


def read_latencies(path, label):
    """{(block, clock): [(latency, pin)]}, block being cgp_top or a partition instance."""
    mode, corner = label.rsplit("_", 1) if "_" in label else ("func", label)
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            if "corner" in words and words[words.index("corner") + 1 :][:1] != [corner]:
                raise Unreadable(f"{path} is for another corner: {line}")
            if "mode" in words and words[words.index("mode") + 1 :][:1] != [mode]:
                raise Unreadable(f"{path} is for another mode: {line}")
            continue
        if len(words) != 5:
            raise Unreadable(f"{path}:{number}: expected BLOCK CLOCKS PIN EARLY LATE, got: {line}")
        block, clocks, pin, early, late = words
        try:
            latency = (float(early) + float(late)) / 2
        except ValueError:
            raise Unreadable(f"{path}:{number}: no clock arrival: {line}") from None
        for clock in clocks.split(","):
            found.setdefault((block, clock), []).append((latency, pin))
    return found


def level_of(block):
    return TOP if block == TOP else PARTITION


class Judge:
    def __init__(self, listed, pending_name):
        self.listed = listed
        self.pending_name = pending_name
        self.failures = 0
        self.lines = []

    def verdict(self, key, passed, text):
        if passed:
            line = f"PASS {key}: {text}"
        elif key in self.listed:
            line = f"OPEN {key}: {text}, listed"
        else:
            line = f"FAIL {key}: {text}, not listed in {self.pending_name}"
            self.failures += 1
        self.lines.append(line)

    def fail(self, text):
        self.lines.append(f"FAIL {text}")
        self.failures += 1

    def note(self, text):
        self.lines.append(text)


def judge_corner(judge, corner, latencies):
    blocks = sorted({block for block, clock in latencies})
    partitions = [block for block in blocks if block != TOP]
    if (TOP, MAIN_CLOCK) not in latencies:
        judge.fail(f"{corner}: no {MAIN_CLOCK} flop at the top")
    if not any((block, MAIN_CLOCK) in latencies for block in partitions):
        judge.fail(f"{corner}: no {MAIN_CLOCK} flop in a partition")

    # per block: flops, spread and the window of the plan
    judge.note(f"{corner}: block, clock, flops, latency min and max, skew (ps), outside the plan's window")
    spans = {}
    for (block, clock), values in sorted(latencies.items()):
        low = min(values)
        high = max(values)
        spans[(block, clock)] = (low, high, len(values))
        window = WINDOW[level_of(block)] if clock == MAIN_CLOCK else None
        outside = "-"
        if window:
            outside = str(sum(1 for latency, pin in values if not window[0] <= latency <= window[1]))
        judge.note(f"  {block:12} {clock:5} {len(values):6} {low[0]:8.1f} {high[0]:8.1f} {high[0] - low[0]:7.1f}  {outside}")

    # insertion and skew within each level, the worst block of the level counting
    for level in (TOP, PARTITION):
        for clock in TOP_CLOCKS if level == TOP else (MAIN_CLOCK,):
            members = [(block, spans[(block, clock)]) for block in blocks
                       if level_of(block) == level and (block, clock) in spans]
            if not members:
                if clock == MAIN_CLOCK:
                    continue
                judge.fail(f"{corner}: no {clock} flop at the top")
                continue
            block, (low, high, count) = max(members, key=lambda member: member[1][1][0])
            limit = INSERTION_LIMIT[level]
            judge.verdict(f"clock_insertion_{level}_{clock}_{corner}", high[0] <= limit,
                          f"{high[0]:.1f} ps at {high[1]}, limit {limit:.0f} ps")
            block, (low, high, count) = max(members, key=lambda member: member[1][1][0] - member[1][0][0])
            skew = high[0] - low[0]
            judge.verdict(f"clock_skew_{level}_{clock}_{corner}", skew <= LEVEL_SKEW_LIMIT,
                          f"{skew:.1f} ps in {block}, {low[0]:.1f} to {high[0]:.1f} ps, limit {LEVEL_SKEW_LIMIT:.0f} ps")

    # across levels, top against each partition copy
    if (TOP, MAIN_CLOCK) in spans:
        top_low, top_high, top_count = spans[(TOP, MAIN_CLOCK)]
        gaps = []
        for block in partitions:
            if (block, MAIN_CLOCK) not in spans:
                continue
            low, high, count = spans[(block, MAIN_CLOCK)]
            gaps.append((high[0] - top_low[0], f"{high[1]} against {top_low[1]}"))
            gaps.append((top_high[0] - low[0], f"{top_high[1]} against {low[1]}"))
        if gaps:
            gap, pins = max(gaps)
            judge.verdict(f"clock_skew_across_{MAIN_CLOCK}_{corner}", gap <= ACROSS_SKEW_LIMIT,
                          f"{gap:.1f} ps, {pins}, limit {ACROSS_SKEW_LIMIT:.0f} ps")

        # order across levels: each partition copy's mean after the top's, judged at SS
        top_mean = sum(latency for latency, pin in latencies[(TOP, MAIN_CLOCK)]) / top_count
        offsets = []
        for block in partitions:
            if (block, MAIN_CLOCK) in latencies:
                values = latencies[(block, MAIN_CLOCK)]
                offsets.append((sum(latency for latency, pin in values) / len(values) - top_mean, block))
        if offsets:
            low, high = min(offsets), max(offsets)
            text = (f"partition means {low[0]:+.1f} ({low[1]}) to {high[0]:+.1f} ps ({high[1]}) from the top's "
                    f"{top_mean:.1f} ps, window {ORDER_WINDOW[0]:+.0f} to {ORDER_WINDOW[1]:+.0f} ps")
            if corner.endswith(ORDER_CORNER):
                judge.verdict(f"clock_order_across_{MAIN_CLOCK}_{corner}",
                              ORDER_WINDOW[0] <= low[0] and high[0] <= ORDER_WINDOW[1], text)
            else:
                judge.note(f"{corner}: {text}, judged at SS only")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, help="CORNER=LATENCY_FILE")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--output", help="report file")
    args = parser.parse_args()

    judge = Judge(pending_keys(Path(args.pending)), args.pending)
    for item in args.corner:
        corner, name = item.split("=", 1)
        path = Path(name)
        if not path.exists():
            judge.fail(f"{corner}: no clock arrivals in {name}")
            continue
        try:
            latencies = read_latencies(path, corner)
        except Unreadable as error:
            judge.fail(str(error))
            continue
        judge_corner(judge, corner, latencies)

    text = "\n".join(judge.lines) + "\n"
    print(text, end="")
    if args.output:
        Path(args.output).write_text(text)
    return 1 if judge.failures else 0


if __name__ == "__main__":
    sys.exit(main())
