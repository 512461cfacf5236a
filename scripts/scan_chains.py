#!/usr/bin/env python3
"""Trace the scan chains through the stitched partition and top layouts and write their definitions."""

import argparse
import fnmatch
import json
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SYNC_FIRST_STAGES = ["*_sync.stage1*"]
PARTITION_MASTER = "cgp_quadrant"
BALANCE_LIMIT = 0.05


class ChainError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise ChainError("no %s section" % section)
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


class Layout:
    """Cells, ports and nets of one DEF, enough to follow scan and clock paths."""

    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        if not design:
            raise ChainError("%s: no DESIGN line" % path)
        self.path = path
        self.design = design.group(1)
        self.masters = {}
        for statement in statements(text, "COMPONENTS"):
            fields = statement.split()
            self.masters[unescape(fields[0])] = fields[1]
        self.port_directions = {}
        for statement in statements(text, "PINS"):
            fields = statement.split()
            direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
            self.port_directions[unescape(fields[0])] = direction.group(1) if direction else ""
        self.net_pins = {}
        self.pin_net = {}
        for statement in statements(text, "NETS"):
            head = statement.split(" + ", 1)[0]
            name = unescape(head.split()[0])
            pins = []
            for owner, pin in CONNECTION.findall(head):
                pins.append((unescape(owner), unescape(pin)))
                self.pin_net[(unescape(owner), unescape(pin))] = name
            self.net_pins[name] = pins

    def master(self, instance):
        return self.masters.get(instance, "")

    def net_of(self, owner, pin):
        return self.pin_net.get((owner, pin))

    def clock_root(self, net):
        """Port and edge behind a clock net, through clock gates, buffers and inverters."""
        inverted = False
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for owner, pin in self.net_pins.get(net, []):
                master = self.master(owner)
                if owner == "PIN" and self.port_directions.get(pin) == "INPUT":
                    return (pin, inverted)
                if master.startswith("ICG") and pin == "GCLK":
                    driver = (owner, "CLK")
                elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "Y":
                    driver = (owner, "A")
                    if "INV" in master:
                        inverted = not inverted
            if driver is None:
                return None
            net = self.net_of(*driver)
        return None


def chain_sinks(layout, net):
    """Scan inputs that a net reaches, through buffers and inverters, with the inversion on the way."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in layout.net_pins.get(current, []):
            master = layout.master(owner)
            if owner == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
            elif master.startswith("SDF") and pin == "SI":
                found.append(("flop", owner, inverted))
            elif master.startswith("DLL") and pin == "D":
                found.append(("lockup", owner, inverted))
            elif master == PARTITION_MASTER and pin.startswith("scan_in["):
                found.append(("partition", (owner, pin), inverted))
            elif re.match(r"(BUF|HB|INV)", master) and pin == "A":
                output = layout.net_of(owner, "Y")
                if output is not None:
                    pending.append((output, inverted != ("INV" in master)))
    return found


def trace_segment(layout, start_net, inverted, prefix, clock_names):
    """Follow one chain segment of a level from a net to a scan_out port or a partition's scan_in."""
    cells = []
    net = start_net
    visited = set()
    while True:
        sinks = chain_sinks(layout, net)
        if len(sinks) != 1:
            described = ", ".join("%s %s" % (kind, target) for kind, target, _ in sinks) or "nothing"
            raise ChainError("%s: net %s after %d cells reaches %s" % (layout.design, net, len(cells), described))
        kind, target, step_inversion = sinks[0]
        inverted = inverted != step_inversion
        if kind in ("port", "partition"):
            return cells, kind, target, inverted
        if target in visited:
            raise ChainError("%s: chain loops at %s" % (layout.design, target))
        visited.add(target)
        root = layout.clock_root(layout.net_of(target, "CLK"))
        if root is None:
            raise ChainError("%s: can't trace the clock of %s" % (layout.design, target))
        port, clock_inverted = root
        if layout.master(target).startswith("SDFL"):
            clock_inverted = not clock_inverted
        clock = clock_names.get(port, port) + ("/fall" if clock_inverted else "")
        if kind == "flop":
            inverted = not inverted
            output = "QN"
        else:
            output = "Q"
        cells.append({
            "instance": prefix + target,
            "cell": layout.master(target),
            "kind": kind,
            "clock": clock,
            "inverted": inverted,
        })
        net = layout.net_of(target, output)
        if net is None:
            raise ChainError("%s: %s drives no net" % (layout.design, target))


def check_lockups(chain):
    """A flop must follow a lockup latch wherever the clock or the level changes."""
    previous = None
    for cell in chain["cells"]:
        if cell["kind"] == "flop" and previous is not None and previous["kind"] == "flop":
            level = cell["instance"].split("/")[0] if "/" in cell["instance"] else ""
            previous_level = previous["instance"].split("/")[0] if "/" in previous["instance"] else ""
            if cell["clock"] != previous["clock"]:
                raise ChainError("%s: %s (%s) follows %s (%s) without a lockup latch" % (
                    chain["name"], cell["instance"], cell["clock"], previous["instance"], previous["clock"]))
            if level != previous_level:
                raise ChainError("%s: %s follows %s across the partition edge without a lockup latch" % (
                    chain["name"], cell["instance"], previous["instance"]))
        previous = cell


def trace(quadrant, top):
    partitions = sorted(name for name, master in top.masters.items() if master == PARTITION_MASTER)
    scan_in_ports = sorted((name for name in top.port_directions if name.startswith("scan_in[")),
                           key=lambda name: int(name[8:-1]))
    if not scan_in_ports:
        raise ChainError("%s: no scan_in ports" % top.design)
    chains = []
    for port in scan_in_ports:
        number = int(port[8:-1])
        chain = {"name": "chain%d" % number, "scan_in": port, "scan_out": None, "cells": []}
        net = top.net_of("PIN", port)
        if net is None:
            raise ChainError("%s: %s has no net" % (top.design, port))
        inverted = False
        while True:
            cells, kind, target, inverted = trace_segment(top, net, inverted, "", {})
            chain["cells"].extend(cells)
            if kind == "port":
                chain["scan_out"] = target
                break
            instance, pin = target
            if any(cell["instance"].startswith(instance + "/") for cell in chain["cells"]):
                raise ChainError("%s enters %s twice" % (chain["name"], instance))
            # the partition's clk port is named after the top's clock that feeds it
            root = top.clock_root(top.net_of(instance, "clk"))
            if root is None:
                raise ChainError("%s: can't trace the clock of %s" % (top.design, instance))
            clock_names = {"clk": root[0] + ("/fall" if root[1] else "")}
            inner_net = quadrant.net_of("PIN", pin)
            if inner_net is None:
                raise ChainError("%s: %s has no net" % (quadrant.design, pin))
            cells, kind, inner_target, inverted = trace_segment(quadrant, inner_net, inverted, instance + "/",
                                                                clock_names)
            if kind != "port":
                raise ChainError("%s: %s leads into another partition" % (quadrant.design, pin))
            chain["cells"].extend(cells)
            net = top.net_of(instance, inner_target)
            if net is None:
                raise ChainError("%s: %s/%s drives no net" % (top.design, instance, inner_target))
        chain["length"] = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
        chain["inverting"] = inverted
        chains.append(chain)
    return partitions, chains


def check(quadrant, top, partitions, chains):
    problems = []
    if len(chains) != 64:
        problems.append("%d chains, 64 expected" % len(chains))
    for chain in chains:
        expected = "scan_out[%s]" % chain["scan_in"][8:-1]
        if chain["scan_out"] != expected:
            problems.append("%s leaves at %s, not %s" % (chain["name"], chain["scan_out"], expected))
        flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
        if not flops:
            problems.append("%s holds no flop" % chain["name"])
            continue
        last = flops[-1]["instance"].split("/")[-1]
        if any(fnmatch.fnmatchcase(last, pattern) for pattern in SYNC_FIRST_STAGES):
            problems.append("%s ends on the synchronizer stage %s" % (chain["name"], flops[-1]["instance"]))
        if "/" in flops[-1]["instance"]:
            problems.append("%s ends inside a partition" % chain["name"])
        try:
            check_lockups(chain)
        except ChainError as error:
            problems.append(str(error))

    # every scan flop of both levels on exactly one chain
    on_chains = {}
    for chain in chains:
        for cell in chain["cells"]:
            if cell["kind"] == "flop":
                on_chains[cell["instance"]] = on_chains.get(cell["instance"], 0) + 1
    expected = {name for name, master in top.masters.items() if master.startswith("SDF")}
    for partition in partitions:
        expected |= {partition + "/" + name for name, master in quadrant.masters.items() if master.startswith("SDF")}
    missing = sorted(expected - set(on_chains))
    repeated = sorted(name for name, count in on_chains.items() if count > 1)
    if missing:
        problems.append("%d scan flops on no chain, first %s" % (len(missing), missing[0]))
    if repeated:
        problems.append("%d scan flops on more than one chain, first %s" % (len(repeated), repeated[0]))

    lengths = [chain["length"] for chain in chains]
    if lengths:
        mean = sum(lengths) / len(lengths)
        if max(lengths) > (1 + BALANCE_LIMIT) * mean:
            problems.append("longest chain %d is more than 5%% over the mean %.1f" % (max(lengths), mean))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quadrant-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        quadrant = Layout(arguments.quadrant_def)
        top = Layout(arguments.top_def)
        partitions, chains = trace(quadrant, top)
        problems = check(quadrant, top, partitions, chains)
    except (ChainError, OSError) as error:
        print("scan chains: %s" % error, file=sys.stderr)
        return 1

    lengths = [chain["length"] for chain in chains]
    mean = sum(lengths) / len(lengths)
    latches = sum(1 for chain in chains for cell in chain["cells"] if cell["kind"] == "lockup")
    print("chains %d, flops %d, lockup latches %d" % (len(chains), sum(lengths), latches))
    print("length shortest %d longest %d mean %.1f, longest %.2f%% over the mean" % (
        min(lengths), max(lengths), mean, 100.0 * (max(lengths) - mean) / mean))
    print("inverting chains %d" % sum(1 for chain in chains if chain["inverting"]))

    definition = {
        "design": top.design,
        "partition": quadrant.design,
        "polarity": "inverted: the cell's chain output (QN of a flop, Q of a latch) carries the complement "
                    "of the bit shifted in at scan_in; inverting: scan_out carries the complement",
        "hierarchy_separator": "/",
        "chains": chains,
    }
    with open(arguments.output, "w") as stream:
        json.dump(definition, stream, indent=1)
        stream.write("\n")

    for problem in problems:
        print("scan chains: %s" % problem, file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
