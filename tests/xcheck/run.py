#!/usr/bin/env python3
"""Four-state reset check of cgp_top: every control output is known after the resets.

Runs xcheck_tb on the RTL, or on the netlists of cgp_top and cgp_quadrant.
Exit code 0 when the harness prints XCHECK PASS, 1 when it found an unknown
output, and 2 when the run could not be made or did not finish.
"""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))

import cells  # noqa: E402


def rtl_sources():
    with open(os.path.join(ROOT, "design.json")) as stream:
        design = json.load(stream)
    sources = [os.path.join(ROOT, path) for path in design["files"]]
    return sources + cells.macro_models() + [os.path.join(ROOT, "tb", "cells", "ICGx1_ASAP7_75t_L.sv")]


def netlist_sources(top, quadrant, work):
    netlists = [os.path.abspath(quadrant), os.path.abspath(top)]
    for path in netlists:
        if not os.path.isfile(path):
            print("xcheck: FAIL, no file %s" % path)
            return None
    models = cells.write_cell_models(work)
    if models is None:
        return None
    macros = cells.macro_models()
    missing = cells.missing_cells(netlists, models + macros + netlists)
    if missing:
        print("xcheck: FAIL, no model of %s" % " ".join(missing))
        return None
    return models + netlists + macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="four-state simulator command, which takes -f, --top and plusargs")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--top", help="netlist of cgp_top; the RTL is run without it")
    parser.add_argument("--quadrant", help="netlist of cgp_quadrant")
    parser.add_argument("--skip-reset", choices=["rst_n", "aresetn", "trst_n"],
                        help="leave this reset high, so that the check must fail")
    parser.add_argument("--order", choices=["default", "tck-late"], default="default",
                        help="reset release order: default, or tck-late (tck stopped low until rst_n has risen)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    if arguments.top or arguments.quadrant:
        if not (arguments.top and arguments.quadrant):
            print("xcheck: FAIL, a netlist run needs both netlists")
            return 2
        sources = netlist_sources(arguments.top, arguments.quadrant, work)
        if sources is None:
            return 2
        view = "netlists"
    else:
        sources = rtl_sources()
        view = "RTL"
    sources.append(os.path.join(HERE, "xcheck_tb.sv"))

    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(sources) + "\n")
    command = shlex.split(arguments.simulator) + ["-f", file_list, "--top", "xcheck_tb"]
    if arguments.skip_reset:
        command.append("+skip_reset=" + arguments.skip_reset)
    if arguments.order != "default":
        command.append("+order=" + arguments.order.replace("-", "_"))

    log = os.path.join(work, "xcheck.log")
    print("xcheck: %s, %s reset order, log %s" % (view, arguments.order, log))
    start = time.time()
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            print("xcheck: FAIL, no result in %d s" % arguments.timeout)
            return 2
    with open(log) as stream:
        lines = stream.read().splitlines()
    report = [line for line in lines if line.startswith("xcheck:") or line.startswith("XCHECK")]
    print("\n".join(report))
    verdicts = [line for line in report if line.startswith("XCHECK ")]
    if not verdicts:
        print("\n".join(lines[-15:]))
        print("xcheck: FAIL, the harness did not finish (exit code %d)" % code)
        return 2
    if code == 0 and verdicts[-1] == "XCHECK PASS":
        print("xcheck: %s pass in %.0f s" % (view, time.time() - start))
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
