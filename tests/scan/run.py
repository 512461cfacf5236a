#!/usr/bin/env python3
"""Shift random data through every scan chain of the top and partition netlists in Verilator."""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
LIBRARY_GROUPS = ["AO_%s_SS_nldm_211120.lib.gz", "INVBUF_%s_SS_nldm_220122.lib.gz", "OA_%s_SS_nldm_211120.lib.gz",
                  "SIMPLE_%s_SS_nldm_211120.lib.gz", "SEQ_%s_SS_nldm_220123.lib"]
THRESHOLDS = ["LVT", "SLVT"]
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"]
THREADS = 3


def run(command, log, show_tail=True):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 and show_tail:
        with open(log) as stream:
            lines = stream.read().splitlines()
        print("\n".join(lines[-20:]))
    return result.returncode


def cell_models(work):
    """Cell models from the kit's Liberty views, read in place."""
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    library_dir = os.path.join(platform, "lib", "NLDM")
    libraries = [os.path.join(library_dir, "asap7sc7p5t_" + group % threshold)
                 for threshold in THRESHOLDS for group in LIBRARY_GROUPS]
    missing = [library for library in libraries if not os.path.isfile(library)]
    if missing:
        print("scan shift: no Liberty file %s" % missing[0])
        return None
    output = os.path.join(work, "cells.v")
    script = "".join("read_liberty -ignore_miss_func %s; " % library for library in libraries)
    script += "write_verilog -noattr %s" % output
    if run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log")) != 0:
        print("scan shift: the cell models were not written")
        return None
    return output


CLOCK_GATE_MODEL = """module %s (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable;

  always @*
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
"""


def clock_gate_models(work):
    """The Liberty views describe the clock gates by a state table, which yields no model, so one is written
    for every size and threshold of the cell."""
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    library_dir = os.path.join(platform, "lib", "NLDM")
    names = set()
    for threshold in THRESHOLDS:
        library = os.path.join(library_dir, "asap7sc7p5t_SEQ_%s_SS_nldm_220123.lib" % threshold)
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as stream:
            names.update(re.findall(r"^\s*cell\s*\(\s*(ICG\w+)\s*\)", stream.read(), re.MULTILINE))
    if not names:
        print("scan shift: no clock gate cell in the Liberty files")
        return None
    output = os.path.join(work, "clock_gates.v")
    with open(output, "w") as stream:
        stream.write("\n".join(CLOCK_GATE_MODEL % name for name in sorted(names)))
    return output


def cut_chain(netlist, output, definition, chain_number):
    """Ties the scan input of one flop in the middle of a chain's top segment low."""
    chain = definition["chains"][chain_number]
    cells = chain["elements"] if "elements" in chain else chain["cells"]
    top_flops = [cell for cell in cells if cell["kind"] == "flop" and "/" not in cell["instance"]]
    if not top_flops:
        print("scan shift: chain %d has no flop at the top to cut" % chain_number)
        return False
    instance = top_flops[len(top_flops) // 2]["instance"]
    master = top_flops[len(top_flops) // 2]["cell"]
    with open(netlist) as stream:
        text = stream.read()
    escaped = "\\" + instance + " " if re.search(r"[^A-Za-z0-9_]", instance) else instance + " "
    start = text.find(" %s %s" % (master, escaped))
    if start < 0:
        print("scan shift: no instance %s in %s" % (instance, netlist))
        return False
    pin = text.find(".SI(", start)
    end = text.find(")", pin)
    if text[pin + 4] == "\\":
        end = text.find(")", text.find(" ", pin + 4))
    text = text[:pin] + ".SI(1'b0" + text[end:]
    with open(output, "w") as stream:
        stream.write(text)
    print("scan shift: chain %d cut at the scan input of %s" % (chain_number, instance))
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of cgp_top")
    parser.add_argument("--quadrant", required=True, help="netlist of cgp_quadrant")
    parser.add_argument("--chains", required=True, help="chain definitions of the whole design, from scripts/scan_chains.py or scripts/scan_definitions.py")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-chain", type=int, help="tie one scan input of this chain low, so that the run fails")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for path in (arguments.top, arguments.quadrant, arguments.chains):
        if not os.path.isfile(path):
            print("scan shift: FAIL, no file %s" % path)
            return 1

    with open(arguments.chains) as stream:
        definition = json.load(stream)
    chains = definition["chains"]
    if len(chains) != 64 or [chain["scan_in"] for chain in chains] != ["scan_in[%d]" % index for index in range(64)]:
        print("scan shift: FAIL, the definitions do not hold chains 0 to 63 in order")
        return 1
    with open(os.path.join(work, "lengths.mem"), "w") as stream:
        stream.write("\n".join("%x" % chain["length"] for chain in chains) + "\n")
    with open(os.path.join(work, "inverting.mem"), "w") as stream:
        stream.write("\n".join("1" if chain["inverting"] else "0" for chain in chains) + "\n")

    top = os.path.abspath(arguments.top)
    if arguments.cut_chain is not None:
        top = os.path.join(work, "cgp_top_cut.v")
        if not cut_chain(arguments.top, top, definition, arguments.cut_chain):
            return 1

    cells = cell_models(work)
    clock_gates = clock_gate_models(work)
    if cells is None or clock_gates is None:
        return 1
    sources = [os.path.join(HERE, "scan_shift.vlt"), os.path.join(HERE, "scan_shift_tb.sv"), top, os.path.abspath(arguments.quadrant), cells,
               clock_gates]
    sources += [os.path.join(ROOT, "tb", "macros", macro + ".sv") for macro in MACROS]
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--hierarchical", "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-PINMISSING",
               "-CFLAGS", "-O0", "--Mdir", build, "-o", "scan_shift"] + sources
    print("scan shift: building in %s" % build)
    if run(command, os.path.join(work, "build.log")) != 0:
        print("scan shift: FAIL, the build stopped")
        return 1

    log = os.path.join(work, "shift.log")
    simulate = [os.path.join(build, "scan_shift"), "+verilator+seed+%d" % arguments.seed,
                "+lengths=" + os.path.join(work, "lengths.mem"), "+inverting=" + os.path.join(work, "inverting.mem")]
    code = run(simulate, log, show_tail=False)
    with open(log) as stream:
        lines = [line for line in stream.read().splitlines() if line.startswith("scan shift:")]
    print("\n".join(lines))
    if code != 0 or "scan shift: PASS" not in lines:
        print("scan shift: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
