#!/usr/bin/env python3
"""Copy a layout netlist for the equivalence check.

Outputs named with --remove-port become plain wires of the top module, so the
logic that drives them stays but is no longer compared. Instances of cells
that match --drop-cell are deleted, which is allowed only for cells tied to
supplies alone (fill, decap, tap). --swap-cell changes the type of the first
instance of a cell, for the case that must fail.
"""

import argparse
import fnmatch
import re
import sys

SUPPLY_PINS = {"VDD", "VSS", "VPWR", "VGND", "VPB", "VNB"}


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def split_module(text, top):
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.MULTILINE)
    if not start:
        fail(f"no module {top}")
    end = re.compile(r"^\s*endmodule\b", re.MULTILINE).search(text, start.end())
    if not end:
        fail(f"module {top} has no endmodule")
    return text[:start.start()], text[start.start():end.start()], text[end.start():]


def remove_port(module, port):
    header_end = module.index(";")
    header = module[:header_end + 1]
    body = module[header_end + 1:]

    # port list of the header
    name = re.compile(r"([(,]\s*)\\?" + re.escape(port) + r"(?=\s*[,)])")
    header, count = name.subn(lambda found: found.group(1), header, count=1)
    if count != 1:
        fail(f"port {port} is not in the header of the module")
    header = re.sub(r",(\s*),", r",\1", header)
    header = re.sub(r"\((\s*),", r"(\1", header)
    header = re.sub(r",(\s*)\)", r"\1)", header)

    # the declaration becomes a wire
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?" + re.escape(port) + r"(\s*;)",
                             re.MULTILINE)
    body, count = declaration.subn(lambda found: found.group(1) + "wire" + found.group(2) + port + found.group(3),
                                   body, count=1)
    if count != 1:
        fail(f"no output declaration of {port}")
    return header + body


INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_$]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\)\s*;[ \t]*\n?",
                      re.MULTILINE)


def drop_cells(module, patterns):
    dropped = 0

    def keep_or_drop(found):
        nonlocal dropped
        if not any(fnmatch.fnmatchcase(found.group(1), pattern) for pattern in patterns):
            return found.group(0)
        pins = set(re.findall(r"\.\s*([A-Za-z0-9_]+)\s*\(\s*[^)\s]", found.group(3)))
        if pins - SUPPLY_PINS:
            fail(f"{found.group(1)} {found.group(2).strip()} drives or reads a signal and is not dropped")
        dropped += 1
        return ""

    return INSTANCE.sub(keep_or_drop, module), dropped


def swap_cell(module, swap):
    old, _, new = swap.partition("=")
    if not new:
        fail(f"--swap-cell takes OLD=NEW, not {swap}")
    found = re.search(r"^([ \t]*)" + re.escape(old) + r"([ \t])", module, re.MULTILINE)
    if not found:
        fail(f"no instance of {old}")
    line_end = module.find("\n", found.start())
    print(f"equiv_netlist: {module[found.start():line_end].strip()} becomes {new}")
    return module[:found.start()] + found.group(1) + new + found.group(2) + module[found.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[])
    parser.add_argument("--swap-cell")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    before, module, after = split_module(text, args.top)

    for port in args.remove_port:
        module = remove_port(module, port)
    dropped = 0
    if args.drop_cell:
        module, dropped = drop_cells(module, args.drop_cell)
    if args.swap_cell:
        module = swap_cell(module, args.swap_cell)

    with open(args.output, "w") as target:
        target.write(before + module + after)
    print(f"equiv_netlist: {len(args.remove_port)} outputs made wires, {dropped} supply-only cells dropped")


if __name__ == "__main__":
    main()
