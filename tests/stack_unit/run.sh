#!/bin/bash
# random call, return and exception streams through cgp_stack_unit against a
# reference stack, at several CACHED_FRAMES values
set -u
cd "$(dirname "$0")/../.."
out=build/tests/stack_unit
mkdir -p "$out"
events=${EVENTS:-60000}
passed=0
failed=0

for frames in 1 2 4 5; do
  obj="$out/obj_$frames"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -GCACHED_FRAMES=$frames \
      --top-module stack_unit_tb -Mdir "$obj" tests/stack_unit/stack_unit_tb.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
      rtl/quadrant/cgp_stack_unit.sv rtl/common/cgp_stack_ram.sv rtl/common/cgp_clock_gate.sv \
      tb/macros/fakeram_256x128.sv > "$obj.log" 2>&1; then
    echo "FAIL build CACHED_FRAMES=$frames"
    tail -20 "$obj.log"
    failed=$((failed + 1))
    continue
  fi
  for seed in 1 2; do
    result=$("$obj/Vstack_unit_tb" +verilator+seed+$seed +seed=$seed +events=$events 2>&1 | grep -E "^(PASS|FAIL)" | tail -1)
    if [ "$result" = "PASS" ]; then
      passed=$((passed + 1))
      echo "PASS CACHED_FRAMES=$frames seed=$seed"
    else
      failed=$((failed + 1))
      echo "FAIL CACHED_FRAMES=$frames seed=$seed ${result}"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
