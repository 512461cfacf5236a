#!/usr/bin/env python3
"""Write the scan chain definitions of the whole design and of each level, as JSON and as a text table,
from the final layouts of the partition and the top."""

import argparse
import json
import sys
from pathlib import Path

from scan_chains import ChainError, Layout, check, trace, trace_segment

# values held at the pins in each scan mode; the shift clock runs at 5 ns on clk and aclk
CONTROLS = {
    "shift": {"test_mode": 1, "scan_en": 1, "clock_period_ns": 5.0},
    "capture": {"test_mode": 1, "scan_en": 0, "clock_period_ns": 0.8333},
}
CHAINS = 64


def port_number(name):
    return int(name[name.index("[") + 1:-1])


def ports(layout, prefix):
    return sorted((name for name in layout.port_directions if name.startswith(prefix + "[")), key=port_number)


def summary(name, scan_in, scan_out, cells, inverting):
    return {
        "name": name,
        "scan_in": scan_in,
        "scan_out": scan_out,
        "length": sum(1 for cell in cells if cell["kind"] == "flop"),
        "lockup_latches": [cell["instance"] for cell in cells if cell["kind"] == "lockup"],
        "inverting": inverting,
        "elements": cells,
    }


def partition_chains(quadrant):
    """The partition's own chains, each from a scan_in port to the scan_out port of the same number."""
    chains = []
    for port in ports(quadrant, "scan_in"):
        net = quadrant.net_of("PIN", port)
        if net is None:
            raise ChainError("%s %s has no net" % (quadrant.design, port))
        try:
            cells, kind, target, inverting = trace_segment(quadrant, net, False, "", {})
        except ChainError as error:
            raise ChainError("chain from %s: %s" % (port, error)) from None
        if kind != "port" or port_number(target) != port_number(port):
            raise ChainError("%s %s leaves at %s" % (quadrant.design, port, target))
        chains.append(summary("chain%d" % port_number(port), port, target, cells, inverting))
    return chains


def top_chains(top):
    """The top's own part of each chain: from scan_in to a partition's scan_in, and from that partition's
    scan_out of the same number to the top's scan_out."""
    chains = []
    for port in ports(top, "scan_in"):
        segments = []
        net = top.net_of("PIN", port)
        inverting = False
        while True:
            if net is None:
                raise ChainError("%s: chain from %s stops at a pin with no net" % (top.design, port))
            try:
                cells, kind, target, inverting = trace_segment(top, net, inverting, "", {})
            except ChainError as error:
                raise ChainError("chain from %s: %s" % (port, error)) from None
            if kind == "port":
                segments.append({"to": target, "elements": cells})
                break
            instance, pin = target
            segments.append({"to": "%s/%s" % (instance, pin), "elements": cells})
            if len(segments) > 4:
                raise ChainError("%s: chain from %s passes more than four partitions" % (top.design, port))
            exit_pin = "scan_out[%d]" % port_number(pin)
            net = top.net_of(instance, exit_pin)
            segments[-1]["resumes_at"] = "%s/%s" % (instance, exit_pin)
        cells = [cell for segment in segments for cell in segment["elements"]]
        chain = summary("chain%d" % port_number(port), port, segments[-1]["to"], cells, None)
        del chain["inverting"]
        chain["partitions"] = [segment["to"] for segment in segments[:-1]]
        chain["segments"] = segments
        del chain["elements"]
        chains.append(chain)
    return chains


def agree(flat, partition, top):
    """The whole design's chains must be the top's segments with the partition's chains in between."""
    problems = []
    by_port = {chain["scan_in"]: chain for chain in partition}
    for whole, own in zip(flat, top):
        expected = []
        for segment in own["segments"]:
            expected += [cell["instance"] for cell in segment["elements"]]
            if "resumes_at" in segment:
                instance, pin = segment["to"].split("/", 1)
                inner = by_port.get(pin)
                if inner is None:
                    problems.append("%s enters %s, which no partition chain starts at" % (own["name"], segment["to"]))
                    continue
                expected += [instance + "/" + cell["instance"] for cell in inner["elements"]]
        found = [cell["instance"] for cell in whole["cells"]]
        if found != expected:
            problems.append("%s: the traced chain differs from the levels' definitions" % whole["name"])
    return problems


def flat_definition(chains):
    return [summary(chain["name"], chain["scan_in"], chain["scan_out"], chain["cells"], chain["inverting"])
            for chain in chains]


def table(title, design, chains, with_partitions=False):
    lines = [title, ""]
    for mode, values in CONTROLS.items():
        lines.append("%-8s test_mode %d  scan_en %d  clock period %.4g ns" % (
            mode, values["test_mode"], values["scan_en"], values["clock_period_ns"]))
    lines.append("")
    header = "%-8s %-13s %-13s %6s %8s" % ("chain", "scan_in", "scan_out", "length", "lockups")
    if with_partitions:
        header += "  partitions"
    lines += [header, "-" * len(header)]
    for chain in chains:
        line = "%-8s %-13s %-13s %6d %8d" % (chain["name"], chain["scan_in"], chain["scan_out"], chain["length"],
                                            len(chain["lockup_latches"]))
        if with_partitions:
            line += "  " + " ".join(chain["partitions"])
        lines.append(line)
    lengths = [chain["length"] for chain in chains]
    lines += ["", "%s: %d chains, %d scan flops, %d lockup latches, length %d to %d" % (
        design, len(chains), sum(lengths), sum(len(chain["lockup_latches"]) for chain in chains),
        min(lengths), max(lengths))]

    lines += ["", "Order from scan_in, with each element's clock (/fall: the falling edge)"]
    for chain in chains:
        lines += ["", "%s %s -> %s" % (chain["name"], chain["scan_in"], chain["scan_out"])]
        position = 0
        segments = chain.get("segments") or [{"elements": chain["elements"], "to": chain["scan_out"]}]
        for segment in segments:
            for cell in segment["elements"]:
                position += cell["kind"] == "flop"
                label = "%5d" % position if cell["kind"] == "flop" else " lock"
                lines.append("%s  %-60s %-26s %s" % (label, cell["instance"], cell["cell"], cell["clock"]))
            if "resumes_at" in segment:
                lines.append("   ->  %s ... %s" % (segment["to"], segment["resumes_at"]))
    return "\n".join(lines) + "\n"


def write(directory, stem, definition, text):
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / (stem + ".json"), "w") as stream:
        json.dump(definition, stream, indent=1)
        stream.write("\n")
    (directory / (stem + ".txt")).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quadrant-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--quadrant-dir", required=True, type=Path)
    parser.add_argument("--top-dir", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        quadrant = Layout(arguments.quadrant_def)
        top = Layout(arguments.top_def)
        partition = partition_chains(quadrant)
        own = top_chains(top)
        partitions, chains = trace(quadrant, top)
        problems = check(quadrant, top, partitions, chains)
    except (ChainError, OSError) as error:
        print("scan definitions: %s" % error, file=sys.stderr)
        return 1

    flat = flat_definition(chains)
    problems += agree(chains, partition, own)
    if len(partition) != CHAINS // 4:
        problems.append("%s has %d chains, %d expected" % (quadrant.design, len(partition), CHAINS // 4))
    if len(own) != CHAINS:
        problems.append("%s has %d chains, %d expected" % (top.design, len(own), CHAINS))

    common = {"controls": CONTROLS, "hierarchy_separator": "/",
              "polarity": "inverted: the element's chain output (QN of a flop, Q of a latch) carries the "
                          "complement of the bit shifted in at scan_in; inverting: scan_out carries the complement"}
    write(arguments.quadrant_dir, quadrant.design + "_scan",
          dict(design=quadrant.design, level="partition", chains=partition, **common),
          table("Scan chains of %s, the partition alone" % quadrant.design, quadrant.design, partition))
    write(arguments.top_dir, top.design + "_scan",
          dict(design=top.design, level="top, partitions by their own chains", partition=quadrant.design,
               chains=own, **common),
          table("Scan chains of %s, the top's own elements" % top.design, top.design, own, True))
    write(arguments.top_dir, top.design + "_scan_flat",
          dict(design=top.design, level="whole design", partitions=partitions, chains=flat, **common),
          table("Scan chains of %s, the whole design" % top.design, top.design, flat))

    lengths = [chain["length"] for chain in flat]
    print("%s: %d chains of %d to %d flops, %d lockup latches" % (
        top.design, len(flat), min(lengths), max(lengths), sum(len(chain["lockup_latches"]) for chain in flat)))
    print("%s: %d chains of %d to %d flops" % (quadrant.design, len(partition),
                                             min(chain["length"] for chain in partition),
                                             max(chain["length"] for chain in partition)))
    for problem in problems:
        print("scan definitions: %s" % problem, file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
