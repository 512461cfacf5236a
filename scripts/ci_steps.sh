#!/bin/bash
# landing checks in lanes that run side by side: the sign-off tool's bench checks of each level, and the
# flow with its own checks, from which the placed sign-off checks and the checks of the final netlists
# branch off; every step of a lane runs, and the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"

step() {
  local lane=$1 name=$2
  shift 2
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >>"$out/$lane.results"
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
      tail -n 25 "$log" | sed 's/^/    /'
    } >>"$out/$lane.results"
  fi
}

bench_lane() {
  # specification checks of the sign-off tool, one level a lane: lock, design, bench, coverage and mutants
  step bench signoff_quadrant_function signoff run signoff/cgp_quadrant.toml -j 4 --only lock,design,bench,coverage,mutants \
    --out "$out/signoff_quadrant_function" &
  local quadrant_pid=$!
  step bench signoff_top_function signoff run signoff/cgp_top.toml -j 4 --only lock,design,bench,coverage,mutants \
    --out "$out/signoff_top_function" &
  local top_pid=$!

  # model, loader and macro march tests, and the four-state reset check of the RTL
  step bench model_tests python3 -m pytest -q tests
  step bench march_tests tests/march/run.sh
  step bench stack_unit_tests tests/stack_unit/run.sh
  step bench bridge_reset_tests tests/bridge_reset/run.sh
  step bench xcheck make xcheck
  step bench xcheck_fails_on_bad_input make xcheck-bad
  wait "$quadrant_pid" "$top_pid"
}

flow_lane() {
  # the partition from synthesis to its routed layout, GDS and views, then the top to placement
  step flow quadrant_layout make final-quadrant THREADS=8
  step flow place make place THREADS=8
  step flow xcheck_synth make xcheck-synth

  # floorplan, scan and placed-timing targets
  step flow floorplan_check make check-floorplan
  step flow floorplan_check_fails_on_bad_input make check-floorplan-bad
  step flow placed_timing make check-placed-timing
  step flow placed_timing_fails_on_bad_input make check-placed-timing-bad

  # scan chains stitched on the placed levels and traced
  step flow scan_stitch make stitch scan-chains THREADS=8

  # constraints and taps on the stitched databases, beside the rest of the flow; before the stitch the
  # scan inputs reach nothing, and their exceptions would match no path
  placed_lane &
  local placed_pid=$!
  step flow scan_chains_fail_on_bad_input make check-scan-chains-bad

  # clock trees, detailed routing and the final layouts of both levels
  step flow cts make cts THREADS=8
  step flow cts_timing make check-cts-timing
  step flow route make route final THREADS=8
  step flow route_drc make check-route-drc
  step flow route_drc_fails_on_bad_input make check-route-drc-bad
  step flow route_timing make check-route-timing

  # the final netlists and chain definitions, then checks of the final layouts in lanes beside the flat timing
  step flow scan_shift_inputs make scan-shift-inputs
  step scan scan_shift make check-scan-shift &
  local shift_pid=$!
  equivalence_lane &
  local equivalence_pid=$!
  final_lane &
  local final_pid=$!

  # flat timing, clock tree across levels and Vt mix
  step flow flat_timing make flat-timing THREADS=4
  step flow clock_tree make check-clock-tree
  step flow clock_tree_fails_on_bad_input make check-clock-tree-bad
  step flow vt_mix make check-vt-mix
  step flow vt_mix_fails_on_bad_input make check-vt-mix-bad

  # the views for chip integration, with the scan chain definitions, pins and clock figures
  step flow handoff make handoff THREADS=4
  step flow scan_definitions_fail_on_bad_input make check-scan-definitions-bad
  step flow clock_figures_fail_on_bad_input make check-clock-figures-bad
  step flow pin_summary_fails_on_bad_input make check-pin-summary-bad
  wait "$equivalence_pid" "$final_pid"
  wait "$shift_pid" "$placed_pid"
}

equivalence_lane() {
  # the last netlists against the RTL
  step equivalence equivalence make equiv-quadrant-final equiv-top-final THREADS=4
  step equivalence equivalence_fails_on_bad_input make equiv-final-bad THREADS=4
}

final_lane() {
  # BIST and TAP on the final netlists of both levels
  step final netlist_bist make netlist-bist
  step final netlist_bist_fails_on_bad_input make netlist-bist-bad

  # static drop at the BIST load, each level and their sum
  step final ir_bist make ir-bist
  step final ir_bist_fails_on_bad_input make ir-bist-bad

  # M4 line-end spacing in the merged GDS
  step final tip_spacing make check-tip-spacing
  step final tip_spacing_fails_on_bad_input make check-tip-spacing-bad
}

placed_lane() {
  step placed early_quadrant signoff run signoff/cgp_quadrant.toml -j 4 --early build/cgp_quadrant/pnr/3b_stitch.def --out "$out/early_quadrant"
  step placed early_top signoff run signoff/cgp_top.toml -j 4 --early build/cgp_top/pnr/3b_stitch.def --out "$out/early_top"
}

lanes="bench flow placed scan equivalence final"
for lane in $lanes; do
  rm -f "$out/$lane.results"
done
bench_lane &
bench_pid=$!
flow_lane
wait "$bench_pid"

results=$(for lane in $lanes; do cat "$out/$lane.results"; done)
echo "$results"
passed=$(grep -c "^PASS" <<<"$results")
failed=$(grep -c "^FAIL" <<<"$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
