#!/bin/bash
# landing checks, one step after another; every step runs, and the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# model, loader and macro march tests
step model_tests python3 -m pytest -q tests
step march_tests tests/march/run.sh
step stack_unit_tests tests/stack_unit/run.sh

# specification checks of the sign-off tool: lock, design and bench
step signoff_top_bench signoff run signoff/cgp_top.toml --only lock,design,bench --out "$out/signoff_top_bench"
step signoff_quadrant_bench signoff run signoff/cgp_quadrant.toml --only lock,design,bench --out "$out/signoff_quadrant_bench"
step signoff_top_coverage_mutants signoff run signoff/cgp_top.toml -j 8 --only coverage,mutants --out "$out/signoff_top_coverage_mutants"
step signoff_quadrant_coverage_mutants signoff run signoff/cgp_quadrant.toml -j 8 --only coverage,mutants --out "$out/signoff_quadrant_coverage_mutants"

# synthesis and the flow at full size, as far as it goes
step synth make synth THREADS=8
step place make place THREADS=8

# constraints and taps on the placed databases
step early_quadrant signoff run signoff/cgp_quadrant.toml -j 4 --early build/cgp_quadrant/pnr/3_place.def --out "$out/early_quadrant"
step early_top signoff run signoff/cgp_top.toml -j 4 --early build/cgp_top/pnr/3_place.def --out "$out/early_top"

# floorplan, scan and placed-timing targets
step floorplan_check make check-floorplan
step floorplan_check_fails_on_bad_input make check-floorplan-bad
step placed_timing make check-placed-timing
step placed_timing_fails_on_bad_input make check-placed-timing-bad

# scan chains stitched on the placed levels, traced and shifted
step scan_stitch make stitch scan-chains THREADS=8
step scan_chains_fail_on_bad_input make check-scan-chains-bad
step scan_shift make check-scan-shift

# clock trees from the placed levels; routing joins once a level routes clean
step cts make cts THREADS=8
step cts_timing make check-cts-timing

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
