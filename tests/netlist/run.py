#!/usr/bin/env python3
"""Runs tests of the bench tb/cgp_tb.sv on the netlists of cgp_top and cgp_quadrant together.

Exit code 0 when every run prints BENCH PASS, 1 when a run of the bench
failed, and 2 when a run could not be made or did not finish.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import cells

ROOT = cells.ROOT
BENCH = ["tb/cgp_tb_pkg.sv", "tb/cgp_tb_axi.sv", "tb/cgp_tb_tap.sv", "tb/cgp_tb.sv"]
SHOWN = re.compile(r"^(ERROR|FIGURE|BENCH|bist from the tap|cycles |test )")


def bench_ties_scan_low():
    """The runs hold test_mode and scan_en low, as the bench ties them."""
    with open(os.path.join(ROOT, "tb", "cgp_tb.sv")) as stream:
        text = stream.read()
    return all(re.search(r"\.%s\s*\(1'b0\)" % port, text) for port in ("test_mode", "scan_en"))


def stuck_bit_netlist(netlist, work, bit):
    """Gives the first fakeram_256x64 of the top a model whose bit is stuck at 1."""
    with open(netlist) as stream:
        text = stream.read()
    found = re.search(r"^(\s*)fakeram_256x64(\s+)(\\\S+ |\w+)", text, re.MULTILINE)
    if not found:
        print("netlist bist: no fakeram_256x64 in %s" % netlist)
        return None
    instance = found.group(3).strip()
    text = text[:found.start()] + found.group(1) + "fakeram_256x64_stuck" + found.group(2) + text[found.start(3):]
    faulty_netlist = os.path.join(work, "cgp_top_stuck.v")
    with open(faulty_netlist, "w") as stream:
        stream.write(text)

    with open(os.path.join(ROOT, "tb", "macros", "fakeram_256x64.sv")) as stream:
        model = stream.read()
    model = model.replace("module fakeram_256x64 (", "module fakeram_256x64_stuck (")
    write = "mem[addr_in] <= wd_in;"
    if write not in model:
        print("netlist bist: the write of the fakeram_256x64 model was not found")
        return None
    model = model.replace(write, "mem[addr_in] <= wd_in | (64'd1 << %d);" % bit)
    faulty_model = os.path.join(work, "fakeram_256x64_stuck.sv")
    with open(faulty_model, "w") as stream:
        stream.write(model)
    print("netlist bist: bit %d of %s stuck at 1" % (bit, instance))
    return [faulty_netlist, faulty_model]


def run_test(simulator, file_list, test, seed, work, timeout):
    log = os.path.join(work, test + ".log")
    command = shlex.split(simulator) + ["-f", file_list, "--top", "cgp_tb", "+test=" + test, "+seed=%d" % seed]
    start = time.time()
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            print("netlist bist: %s did not finish in %d s" % (test, timeout))
            return 2
    seconds = time.time() - start
    with open(log) as stream:
        lines = stream.read().splitlines()
    shown = [line for line in lines if SHOWN.match(line)]
    errors = [line for line in shown if line.startswith("ERROR")]
    print("\n".join([line for line in shown if not line.startswith("ERROR")] + errors[:12]))
    if len(errors) > 12:
        print("... %d more errors in %s" % (len(errors) - 12, log))
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        print("\n".join(lines[-15:]))
        print("netlist bist: %s FAIL, the bench did not finish (exit code %d, %.0f s)" % (test, code, seconds))
        return 2
    if code == 0 and verdicts[-1] == "BENCH PASS":
        print("netlist bist: %s PASS (%.0f s)" % (test, seconds))
        return 0
    print("netlist bist: %s FAIL (exit code %d, %.0f s)" % (test, code, seconds))
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command, which takes -f, --top and plusargs")
    parser.add_argument("--top", required=True, help="netlist of cgp_top")
    parser.add_argument("--quadrant", required=True, help="netlist of cgp_quadrant")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--test", action="append", help="bench test, bist_tap and bist_axi by default")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    parser.add_argument("--stuck-bit", type=int, help="one lookup bank stores this bit as 1, so that BIST must fail")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    netlists = [os.path.abspath(arguments.quadrant), os.path.abspath(arguments.top)]
    for path in netlists:
        if not os.path.isfile(path):
            print("netlist bist: FAIL, no file %s" % path)
            return 2
    if not bench_ties_scan_low():
        print("netlist bist: FAIL, the bench does not tie test_mode and scan_en low")
        return 2

    models = cells.write_cell_models(work)
    if models is None:
        return 2
    macros = cells.macro_models()
    if arguments.stuck_bit is not None:
        faulty = stuck_bit_netlist(netlists[1], work, arguments.stuck_bit)
        if faulty is None:
            return 2
        netlists[1] = faulty[0]
        macros.append(faulty[1])
    missing = cells.missing_cells(netlists, models + macros + netlists)
    if missing:
        print("netlist bist: FAIL, no model of %s" % " ".join(missing))
        return 2

    file_list = os.path.join(work, "files.f")
    sources = [os.path.join(ROOT, "rtl", "common", "cgp_hash_pkg.sv")] + models + netlists + macros
    sources += [os.path.join(ROOT, path) for path in BENCH]
    with open(file_list, "w") as stream:
        stream.write("+incdir+%s\n" % os.path.join(ROOT, "tb"))
        stream.write("\n".join(sources) + "\n")

    results = [run_test(arguments.simulator, file_list, test, arguments.seed, work, arguments.timeout)
               for test in arguments.test or ["bist_tap", "bist_axi"]]
    passed = results.count(0)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return max(results)


if __name__ == "__main__":
    sys.exit(main())
