#!/bin/bash
# cgp_axil_bridge with rst_n falling just before an aclk edge, the flops of
# the slave split between the two sides of that edge
set -u
cd "$(dirname "$0")/../.."
out=build/tests/bridge_reset
mkdir -p "$out"
passed=0
failed=0

obj="$out/obj"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module bridge_reset_tb -Mdir "$obj" \
    tests/bridge_reset/bridge_reset_tb.sv tb/cells/ICGx1_ASAP7_75t_L.sv rtl/top/cgp_axil_bridge.sv \
    rtl/common/cgp_reset_sync.sv rtl/common/cgp_sync.sv rtl/common/cgp_clock_gate.sv > "$obj.log" 2>&1; then
  echo "FAIL build"
  tail -20 "$obj.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# split masks, one bit per flop: 001 axi_state, 002 arready, 004 awready,
# 008 wready, 010 command_valid, 020 response_resp, 040 response_rdata,
# 080 bvalid, 100 rvalid
for scenario in address request; do
  for split in 000 1ff 010 001 080 1ef 020 00e 090 011; do
    log="$out/${scenario}_$split.log"
    "$obj/Vbridge_reset_tb" +scenario=$scenario +split=$split > "$log" 2>&1
    result=$(grep -E "^(PASS|FAIL)" "$log" | tail -1)
    if [ "$result" = "PASS" ]; then
      passed=$((passed + 1))
      echo "PASS scenario=$scenario split=$split"
    else
      failed=$((failed + 1))
      echo "FAIL scenario=$scenario split=$split ${result:-no verdict}, log $log"
      grep "error at" "$log" | head -3 | sed 's/^/    /'
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
