#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit_top/cluster"
mkdir -p "$out"
cd "$root"

[ -n "${PDK_ROOT:-}" ] || { echo "FAIL: PDK_ROOT not set"; exit 1; }
[ -f tb/chdec_tb.sv ] || { echo "FAIL: tb/chdec_tb.sv missing"; exit 1; }
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Behavioural clock gate: the latch opens while the clock is low.
cat > "$out/sg13g2_slgcp_1.sv" <<'EOF'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE || SCE;
  assign GCLK = CLK && enable;
endmodule
EOF

rtl=(rtl/chdec_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/chdec_pkg.sv ] || rtl+=("$file")
done
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
        "$out/sg13g2_slgcp_1.sv")

if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --assert \
    --top-module chdec_tb --Mdir "$out/obj" -o sim \
    "${rtl[@]}" "${models[@]}" tb/chdec_test_pin_check.sv tb/chdec_tb.sv > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL: bench build"
  exit 1
fi

tests=("$@")
[ ${#tests[@]} -ne 0 ] || tests=(workload sizes early_stop viterbi mixed malformed mbist)
failed=0
for test in "${tests[@]}"; do
  log="$out/$test.log"
  timeout 1800 "$out/obj/sim" "+test=$test" > "$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "PASS $test $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    echo "FAIL $test: $(grep -m 1 'BENCH FAIL\|%Error\|ERROR\|MISMATCH' "$log")"
    failed=1
  fi
done
exit $failed
