#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/mbist
limit=${MBIST_TIME_LIMIT:-3600}
seed=${SEED:-1}

fail() {
  echo "run_mbist: $*" >&2
  echo "mbist: 0 passed, 1 failed"
  exit 1
}

: "${PDK_ROOT:?PDK_ROOT is not set}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v")
for file in "${macros[@]}" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || fail "missing $file"
done
command -v verilator >/dev/null || fail "verilator not found"
mkdir -p "$out"

# DESIGN
if [ $# -eq 0 ]; then
  mode=rtl
  [ -f rtl/chdec_cluster.sv ] || fail "missing rtl/chdec_cluster.sv"
  design=(rtl/chdec_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/chdec_pkg.sv ] || design+=("$file")
  done
  # The bad-input case names RTL signals, so it runs on the RTL only.
  cases=(tests/cases/mbist_men_high.sv)
else
  mode=netlist
  design=()
  cases=()
  for file in "$@"; do
    [ -s "$file" ] || fail "missing or empty netlist $file"
    design+=("$file")
  done
fi
echo "run_mbist: $mode, ${#design[@]} design files"

# CELL MODELS
# Verilator ignores specify blocks, which leaves the cells' delayed_ nets undriven, so a copy without them
# is made here. Its flip-flops update like RTL registers, after every process of the clock edge has sampled
# them: with zero-delay primitive flip-flops a register can change before the SRAM model or a register on a
# gated clock has read it.
python3 - "$cells/sg13g2_stdcell.v" "$out/cells/sg13g2_stdcell.v" <<'EOF'
import pathlib
import re
import sys

FLOPS = """
module cell_flop_r (output reg q, input v, input clk, input d, input r, input xcr);
  always @(posedge clk or posedge r) begin
    if (r) q <= 1'b0;
    else q <= d;
  end
endmodule

module cell_flop_sr (output reg q, input v, input clk, input d, input s, input r, input xcr);
  always @(posedge clk or posedge s or posedge r) begin
    if (s) q <= 1'b1;
    else if (r) q <= 1'b0;
    else q <= d;
  end
endmodule
"""

source, target = sys.argv[1:]
text = pathlib.Path(source).read_text()
text, blocks = re.subn(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
text, resets = re.subn(r"^(\s*)ihp_dff_r\s*\(", r"\1cell_flop_r u_flop (", text, flags=re.M)
text, sets = re.subn(r"^(\s*)ihp_dff_sr_1\s*\(", r"\1cell_flop_sr u_flop (", text, flags=re.M)
left = re.findall(r"^\s*(ihp_dff\w*)\s*\(", text, flags=re.M)
if blocks < 50 or resets < 8 or sets < 1 or left or "delayed_" not in text:
    sys.exit(f"run_mbist: unexpected cell library {source}")
pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(target).write_text(text.replace("delayed_", "") + FLOPS)
EOF

# FAULTY SRAM MODELS
# Port B only of AP_ODD in core 1, and the top address of FM1 in core 2. The faults are armed by +faults,
# so one build serves the clean run and the faulty run.
faults=$out/faults
python3 tests/mbist/fault_model.py --kind 2p --port b --address-bits 10 --address 777 --bit 5 --stuck 0 \
  --match u_core1 --match ap_odd --output "$faults/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
python3 tests/mbist/fault_model.py --kind 1p --address-bits 6 --address 63 --bit 40 --stuck 1 \
  --match u_core2 --match fm1 --output "$faults/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# BUILD
rm -rf "${out:?}/obj"
mkdir -p "$out/obj"
timeout "$limit" verilator --binary --timing -j 2 -O2 --top-module tb_mbist -DFUNCTIONAL \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Mdir "$out/obj" -o tb_mbist tests/mbist/tb_mbist.sv tests/mbist/sram_pin_check.sv "${cases[@]}" "${design[@]}" \
  "${macros[@]}" \
  "$faults/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$faults/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$out/cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; fail "build failed, see $out/build.log"; }

# RUNS
passed=0
failed=0
run() {
  local name=$1 flags=$2 armed=$3
  shift 3
  local log=$out/$name.log
  local status=0
  timeout "$limit" "$out/obj/tb_mbist" +verilator+rand+reset+2 "+verilator+seed+$seed" "+expect_flags=$flags" "$@" \
    > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q '^MBIST PASS' "$log" && ! grep -q '^ERROR' "$log" \
     && [ "$(grep -c '^FAULT_ARMED port B address 777 ' "$log")" -eq "$armed" ] \
     && [ "$(grep -c '^FAULT_ARMED port A address 63 ' "$log")" -eq "$armed" ] \
     && [ "$(grep -c '^SRAM_RUN ' "$log")" -eq 20 ]; then
    passed=$((passed + 1))
    echo "PASS $name: $(grep '^MBIST_STATUS' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status), see $log"
    grep -E '^(ERROR|MBIST|FAULT_ARMED)' "$log" | head -20 || true
    echo "$(grep -c '^SRAM_RUN ' "$log") of 20 memories ran their March C- operations"
  fi
}

run clean 00000 0
run faulty 04080 1 +faults

# BAD INPUT
# With core 2's functional MEN held high across the entry, the pin check must report that memory alone.
if [ "$mode" = rtl ]; then
  log=$out/men_high.log
  timeout "$limit" "$out/obj/tb_mbist" +verilator+rand+reset+2 "+verilator+seed+$seed" +expect_flags=00000 +men_high \
    > "$log" 2>&1 || true
  if [ "$(grep -c '^ERROR' "$log")" -eq 1 ] \
     && grep -q '^ERROR [0-9]* BIST_EN 0 to 1 with MEN 1 before .* tb_mbist\.u_cluster\.u_core2\.u_llr_ram\.' "$log"; then
    passed=$((passed + 1))
    echo "PASS men_high: the pin check reports $(grep '^ERROR' "$log" | sed 's/^ERROR //; s/\.u_ram\..*//')"
  else
    failed=$((failed + 1))
    echo "FAIL men_high: the pin check did not report core 2's LLR memory alone, see $log"
    grep -E '^(ERROR|MBIST)' "$log" | head -10 || true
  fi
fi

echo "mbist: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
