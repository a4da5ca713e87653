#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/unit_test
seed=${SEED:-1}

: "${PDK_ROOT:?PDK_ROOT is not set}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || { echo "run.sh: missing $file" >&2; exit 1; }
done
command -v verilator >/dev/null || { echo "run.sh: verilator not found" >&2; exit 1; }

rtl="rtl/chdec_sync.sv rtl/chdec_tap.sv rtl/chdec_test_link_tck.sv rtl/chdec_test_link_clk.sv rtl/chdec_mbist.sv
     rtl/chdec_test.sv rtl/chdec_bist_collar.sv rtl/chdec_clock_gate.sv rtl/chdec_ram_512x64.sv
     rtl/chdec_ram_64x64.sv rtl/chdec_ram_1024x32_2p.sv"
bench="tests/unit/test/tb_men_check.sv tests/unit/test/tb_core.sv tests/unit/test/tb_test.sv"
macros="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"

build() {
  local name=$1 model_1p=$2 model_2p=$3
  mkdir -p "$out/$name"
  # shellcheck disable=SC2086
  verilator --binary --timing -j 2 -O2 --top-module tb_test -DFUNCTIONAL \
    --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -Mdir "$out/$name" -o "tb_$name" $rtl $bench $macros "$model_1p" "$model_2p" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/$name/build.log" 2>&1 \
    || { tail -30 "$out/$name/build.log"; echo "run.sh: build $name failed" >&2; exit 1; }
}

# FAULTY MODEL COPIES
faults=$out/faults
python3 tests/mbist/fault_model.py --kind 1p --address-bits 9 --address 300 --bit 17 --stuck 0 \
  --match u_llr --output "$faults/llr/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
python3 tests/mbist/fault_model.py --kind 1p --address-bits 6 --address 63 --bit 40 --stuck 1 \
  --match u_fm0 --output "$faults/fm_ap/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
python3 tests/mbist/fault_model.py --kind 2p --port b --address-bits 10 --address 777 --bit 5 --stuck 0 \
  --match u_ap_even --output "$faults/fm_ap/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# BUILDS
build clean "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
build fault_llr "$faults/llr/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
build fault_fm_ap "$faults/fm_ap/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$faults/fm_ap/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# The order bench takes the test logic alone and drives the collar flags itself.
mkdir -p "$out/order"
verilator --binary --timing -j 2 -O2 --top-module tb_order --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/order" -o tb_order \
  rtl/chdec_sync.sv rtl/chdec_tap.sv rtl/chdec_test_link_tck.sv rtl/chdec_test_link_clk.sv \
  rtl/chdec_mbist.sv rtl/chdec_test.sv tests/unit/test/tb_order.sv > "$out/order/build.log" 2>&1 \
  || { tail -30 "$out/order/build.log"; echo "run.sh: build order failed" >&2; exit 1; }

# RUNS
passed=0
failed=0
run() {
  local name=$1 binary=$2 armed=$3
  shift 3
  local log=$out/$name.log
  if timeout 1200 "$out/$binary/tb_$binary" +verilator+rand+reset+2 "+verilator+seed+$seed" "$@" > "$log" 2>&1 \
     && grep -q '^RESULT [0-9]* passed, 0 failed$' "$log" && ! grep -q '^ERROR' "$log" \
     && [ "$(grep -c '^FAULT_ARMED' "$log")" -eq "$armed" ]; then
    passed=$((passed + 1))
    echo "PASS $name ($(grep '^RESULT' "$log"))"
  else
    failed=$((failed + 1))
    echo "FAIL $name, see $log"
    grep -E '^(ERROR|FAIL|RESULT)' "$log" | head -20 || true
  fi
  grep -E '^(FIGURE|NOTE)' "$log" || true
}

run clean clean 0 +tests=all
run fault_llr fault_llr 1 +tests=fault +expect_flags=00001 +faults
run fault_fm_ap fault_fm_ap 2 +tests=fault +expect_flags=0000A +faults

first_seed=$seed
for seed in $(seq "$first_seed" $((first_seed + ${ORDER_SEEDS:-4} - 1))); do
  run "order_seed$seed" order 0
done
seed=$first_seed

# BAD INPUT
# The order bench on the handshake before the fix must fail.
if bash tests/cases/mbist_order_merged.sh; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "unit_test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
