#!/usr/bin/env bash
# March C- on each macro simulation model in Verilator.
# With --kit, the two fakeram testbenches run on the PDK's own models instead,
# read in place from the platform, which must fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MARCH_BUILD:-$root/build/march}
seed=${MARCH_SEED:-1}

if [ "${1:-}" = "--kit" ]; then
  : "${FLOW_HOME:?FLOW_HOME must point to the flow scripts}"
  macros="fakeram_256x128 fakeram_256x64"
  source_dir=$FLOW_HOME/platforms/asap7/verilog
  suffix=v
  build=$build/kit
  lint="-Wno-fatal -Wno-lint -Wno-style"
else
  macros="fakeram_256x128 fakeram_256x64 fakeregfile_128x64"
  source_dir=$root/tb/macros
  suffix=sv
  # the activity packages of the models are read by the top-level bench alone
  lint="-Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL"
fi

passed=0
failed=0
for macro in $macros; do
  bench=march_$macro
  model=$source_dir/$macro.$suffix
  work=$build/$macro
  mkdir -p "$work"

  if [ ! -f "$model" ]; then
    echo "$macro: FAIL, no model at $model"
    failed=$((failed + 1))
    continue
  fi

  # an unknown start state comes up as random data
  if verilator --binary --timing -j 4 --x-initial unique $lint \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       --top-module "$bench" -Mdir "$work/obj" \
       "$model" "$root/tests/march/$bench.sv" > "$work/build.log" 2>&1 &&
     "$work/obj/V$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$work/run.log" 2>&1 &&
     grep -q "march c- PASS" "$work/run.log"; then
    echo "$macro: PASS"
    passed=$((passed + 1))
  else
    echo "$macro: FAIL, see $work"
    grep -h "march c-\|%Error" "$work/build.log" "$work/run.log" | head -5
    failed=$((failed + 1))
    continue
  fi

  # a bit planted stuck at either value through the model's own plusargs
  # must fail the march
  if [ -z "${1:-}" ]; then
    for value in 0 1; do
      "$work/obj/V$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" +stuck_stack=dut +stuck_lookup=dut \
        +stuck_record=dut +stuck_bit=37 +stuck_value=$value > "$work/stuck_$value.log" 2>&1
      if grep -q "march c- FAIL" "$work/stuck_$value.log"; then
        echo "$macro: bit 37 stuck at $value FAIL, as it must"
        passed=$((passed + 1))
      else
        echo "$macro: bit 37 stuck at $value not seen, see $work/stuck_$value.log"
        failed=$((failed + 1))
      fi
    done
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
