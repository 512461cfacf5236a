#!/usr/bin/env python3
"""Clock insertion and skew of both levels, and the clock arrival at each link's registers, from the flops'
clock arrivals that flat timing writes for each corner."""

import argparse
import re
import sys
from pathlib import Path

from check_clock_tree import TOP, Unreadable, read_latencies

LINKS = 4

# registers of link q: the trace port registers and ready at the top, the T4 registers that drive the
# partition, and the partition's input buffer
LINK_GROUPS = [
    ("trace port", TOP, r"g_link\[{q}\]\.u_ingress\.(port_|ready_register)"),
    ("T4 to partition", TOP, r"g_link\[{q}\]\.u_egress\.event_"),
    ("partition input", "u_quadrant{q}", r"u_quadrant{q}/u_event_input\.(queue|head)"),
]


class Missing(Exception):
    pass


def span(values):
    latencies = [latency for latency, pin in values]
    return min(latencies), sum(latencies) / len(latencies), max(latencies), len(latencies)


def corner_lines(corner, latencies):
    lines = ["%s corner, clock arrival midway between early and late, in ps from the clock pin" % corner, ""]
    header = "%-13s %-5s %6s %8s %8s %8s %6s" % ("level", "clock", "flops", "min", "mean", "max", "skew")
    lines += [header, "-" * len(header)]
    partitions = sorted({block for block, clock in latencies if block != TOP})
    if not partitions:
        raise Missing("%s: no partition flops" % corner)
    for block in [TOP] + partitions:
        clocks = ("clk", "aclk", "tck") if block == TOP else ("clk",)
        for clock in clocks:
            if (block, clock) not in latencies:
                raise Missing("%s: no %s flops in %s" % (corner, clock, block))
            low, mean, high, count = span(latencies[(block, clock)])
            lines.append("%-13s %-5s %6d %8.1f %8.1f %8.1f %6.1f" % (block, clock, count, low, mean, high, high - low))

    # across levels, the top's clk flops against every partition flop
    top_low, top_mean, top_high, top_count = span(latencies[(TOP, "clk")])
    inner = [value for block in partitions for value in latencies[(block, "clk")]]
    inner_low, inner_mean, inner_high, inner_count = span(inner)
    lines += ["", "skew across levels %.1f ps (top clk flops %.1f to %.1f ps, partition flops %.1f to %.1f ps)" % (
        max(inner_high - top_low, top_high - inner_low), top_low, top_high, inner_low, inner_high), ""]

    header = "%-5s %-17s %-13s %6s %8s %8s %8s" % ("link", "registers", "level", "flops", "min", "mean", "max")
    lines += [header, "-" * len(header)]
    for link in range(LINKS):
        for title, block_pattern, pin_pattern in LINK_GROUPS:
            block = block_pattern.format(q=link)
            pattern = re.compile(pin_pattern.format(q=link))
            values = [value for value in latencies.get((block, "clk"), []) if pattern.match(value[1])]
            if not values:
                raise Missing("%s: no %s registers of link %d in %s" % (corner, title, link, block))
            low, mean, high, count = span(values)
            lines.append("%-5d %-17s %-13s %6d %8.1f %8.1f %8.1f" % (link, title, block, count, low, mean, high))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True, help="CORNER=LATENCY_FILE")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = []
    try:
        for item in arguments.corner:
            corner, name = item.split("=", 1)
            path = Path(name)
            if not path.exists():
                raise Missing("%s: no clock arrivals in %s" % (corner, name))
            lines += corner_lines(corner, read_latencies(path, corner)) + [""]
    except (Missing, Unreadable) as error:
        print("clock figures: %s" % error, file=sys.stderr)
        return 1

    text = "\n".join(lines)
    Path(arguments.output).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
