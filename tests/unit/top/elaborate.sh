#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit_top/elaborate"
mkdir -p "$out"
cd "$root"

for tool in verilator yosys; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "FAIL: PDK_ROOT not set"; exit 1; }

sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"
liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
own="chdec_cluster chdec_seq chdec_qpp chdec_xbar chdec_stop chdec_term"
rtl=(rtl/chdec_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/chdec_pkg.sv ] || rtl+=("$file")
done
for file in "$sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
            "$sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib" \
            "$sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib" "$liberty"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

# LINT
# Kit models are read for their ports; their own warnings are not ours.
models=("$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
        "$sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v")
cat > "$out/sg13g2_slgcp_1.sv" <<'EOF'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE || SCE;
  assign GCLK = CLK && enable;
endmodule
EOF
verilator --lint-only -Wall -Wno-UNUSEDPARAM -DFUNCTIONAL --top-module chdec_cluster \
  "${rtl[@]}" "${models[@]}" "$out/sg13g2_slgcp_1.sv" > "$out/lint.log" 2>&1
grep -q "^%Error-\|^%Error: [^E]" "$out/lint.log" && { grep "^%Error" "$out/lint.log"; echo "FAIL: lint errors"; exit 1; }
grep "^%Warning" "$out/lint.log" | grep -v "$sram\|$out" > "$out/lint_rtl.txt"
own_pattern=$(echo "$own" | sed 's/ /\\.sv\\|rtl\//g')
grep "rtl/$own_pattern\.sv" "$out/lint_rtl.txt" > "$out/lint_own.txt"
grep -v "rtl/$own_pattern\.sv" "$out/lint_rtl.txt" > "$out/lint_other.txt"
echo "lint: $(wc -l < "$out/lint_own.txt") warnings in the top's own files, $(wc -l < "$out/lint_other.txt") in other units"
sed 's/^/  other: /' "$out/lint_other.txt"
if [ -s "$out/lint_own.txt" ]; then
  cat "$out/lint_own.txt"
  echo "FAIL: lint warnings in the top's own files"
  exit 1
fi

# ELABORATION OF THE WHOLE CLUSTER
yosys -l "$out/elaborate.log" -p "
  read_liberty -lib $liberty;
  read_liberty -lib $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib;
  read_liberty -lib $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib;
  read_liberty -lib $sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib;
  read_slang --ignore-assertions ${rtl[*]};
  hierarchy -check -top chdec_cluster;
  proc;
  tee -o $out/check.txt check;
" > /dev/null 2>&1 || { tail -n 30 "$out/elaborate.log"; echo "FAIL: yosys elaboration"; exit 1; }
grep -q "Found and reported" "$out/check.txt" || { echo "FAIL: no check result in $out/check.txt"; exit 1; }
grep -i "warning" "$out/elaborate.log" | sort | uniq -c | sort -rn > "$out/elaborate_warnings.txt"
echo "yosys elaboration: $(grep -o 'Found and reported [0-9]* problems' "$out/check.txt"), $(wc -l < "$out/elaborate_warnings.txt") distinct warnings"
sed 's/^/  /' "$out/elaborate_warnings.txt" | head -n 20

# SYNTHESIS OF THE TOP'S OWN LOGIC
# The cores are black boxes with the partition's port list, so the counts are the top's alone.
sed -n '/^module chdec_core/,/^);/p' rtl/chdec_core.sv > "$out/chdec_core_box.sv"
grep -q "^);" "$out/chdec_core_box.sv" || { echo "FAIL: no port list in rtl/chdec_core.sv"; exit 1; }
sed -i '1s/^/(* blackbox *)\n/' "$out/chdec_core_box.sv"
echo "endmodule" >> "$out/chdec_core_box.sv"
top_rtl=()
for file in "${rtl[@]}"; do
  case "$file" in
    rtl/chdec_core.sv|rtl/chdec_ram_*|rtl/chdec_bist_collar.sv|rtl/chdec_vit*|rtl/chdec_bmu.sv) ;;
    rtl/chdec_fwd.sv|rtl/chdec_bwd.sv|rtl/chdec_llr.sv|rtl/chdec_window_*|rtl/chdec_boundary.sv) ;;
    rtl/chdec_max4.sv) ;;
    *) top_rtl+=("$file") ;;
  esac
done
top_rtl+=("$out/chdec_core_box.sv")
# Path lengths in cells between registers, one module a line.
levels=""
for instance in u_seq u_qpp u_xbar_even u_stop u_term; do
  module="chdec_${instance#u_}"
  module="${module%_even}\$chdec_cluster.$instance"
  levels="$levels cd $module; tee -a $out/ltp.txt ltp * t:sg13g2_df* %d; cd ..;"
done
rm -f "$out/ltp.txt"
yosys -l "$out/synth.log" -p "
  read_liberty -lib $liberty;
  read_slang --ignore-assertions --keep-hierarchy ${top_rtl[*]};
  hierarchy -check -top chdec_cluster;
  synth -top chdec_cluster;
  dfflibmap -liberty $liberty;
  abc -D 10000 -liberty $liberty;
  opt_clean;
  tee -o $out/stat.txt stat -liberty $liberty -top chdec_cluster;
  $levels
" > /dev/null 2>&1 || { tail -n 30 "$out/synth.log"; echo "FAIL: yosys synthesis"; exit 1; }
grep -q "Chip area" "$out/stat.txt" || { echo "FAIL: no cell statistics in $out/stat.txt"; exit 1; }
python3 "$root/tests/unit/top/cell_report.py" "$out/stat.txt" "$out/ltp.txt" chdec_seq chdec_qpp chdec_xbar chdec_stop chdec_term
