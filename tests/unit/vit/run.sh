#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/vit"
out="$root/build/unit_vit"
what=${1:-all}
seed=${SEED:-1}
mkdir -p "$out"

rtl=(
  "$root/rtl/chdec_vit_step.sv"
  "$root/rtl/chdec_vit_bm.sv"
  "$root/rtl/chdec_vit_acs.sv"
  "$root/rtl/chdec_vit_trace.sv"
  "$root/rtl/chdec_vit.sv"
)
lib=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
lef=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef

for tool in python3 verilator yosys openroad; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

lint() {
  verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module chdec_vit "${rtl[@]}" > "$out/lint.log" 2>&1 \
    || { cat "$out/lint.log"; echo "FAIL: lint"; exit 1; }
  echo "lint clean"
}

bench() {
  python3 "$here/gen_cases.py" "$out/cases.hex" --seed "$seed"
  verilator --binary --timing -j 2 -Wno-fatal --top-module chdec_vit_tb -Mdir "$out/obj" \
    "${rtl[@]}" "$here/chdec_vit_tb.sv" > "$out/verilator.log" 2>&1 \
    || { tail -n 30 "$out/verilator.log"; echo "FAIL: bench build"; exit 1; }
  timeout 300 "$out/obj/Vchdec_vit_tb" +cases="$out/cases.hex" > "$out/sim.log" 2>&1 \
    || { tail -n 30 "$out/sim.log"; echo "FAIL: simulation ended abnormally"; exit 1; }
  grep -E "^(CASE|ERROR)" "$out/sim.log" || true
  if ! grep -qx "BENCH PASS" "$out/sim.log" || grep -qE "BENCH FAIL|^ERROR" "$out/sim.log"; then
    tail -n 5 "$out/sim.log"
    echo "FAIL: bench"
    exit 1
  fi
  echo "BENCH PASS (seed $seed)"
}

synth() {
  [ -f "$lib" ] || { echo "FAIL: no slow-corner Liberty at $lib"; exit 1; }

  # The second top closes the adder bank on plain adders to measure the add path.
  yosys -q -l "$out/synth.log" -p "
    read_slang ${rtl[*]};
    synth -top chdec_vit;
    tee -q -o $out/stat.txt stat;
    dfflibmap -liberty $lib;
    abc -liberty $lib -D 9000;
    opt_clean;
    tee -q -o $out/stat_sg13g2.txt stat -liberty $lib;
    design -reset;
    read_slang ${rtl[*]} $here/vit_loop_top.sv;
    synth -top vit_loop_top;
    tee -q -o $out/loop_path.txt ltp -noff;
    dfflibmap -liberty $lib;
    abc -liberty $lib -D 9000;
    opt_clean;
    write_verilog -noattr $out/loop_mapped.v;
  " || { tail -n 30 "$out/synth.log"; echo "FAIL: synthesis"; exit 1; }

  generic=$(awk '$2 == "cells" {print $1; exit}' "$out/stat.txt")
  mapped=$(awk '$3 == "cells" {print $1; exit}' "$out/stat_sg13g2.txt")
  flops=$(awk '$3 ~ /^sg13g2_(dfrbp|sdfbbp|dfrbpq)/ {n += $1} END {print n + 0}' "$out/stat_sg13g2.txt")
  levels=$(sed -n 's/.*Longest topological path.*(length=\([0-9]*\)).*/\1/p' "$out/loop_path.txt")
  if [ -z "$generic" ] || [ -z "$mapped" ] || [ -z "$levels" ] || [ "$flops" -eq 0 ]; then
    echo "FAIL: unreadable synthesis reports in $out"
    exit 1
  fi
  echo "cells: $generic generic, $mapped SG13G2 ($flops flip-flops)"
  echo "longest path through a plain adder bank: $levels generic gate levels"
}

timing() {
  [ -f "$out/loop_mapped.v" ] || synth

  # A placed estimate of the unit on plain adders, ideal clock and no uncertainty.
  {
    echo "read_lef $lef/sg13g2_tech.lef"
    echo "read_lef $lef/sg13g2_stdcell.lef"
    echo "read_liberty $lib"
    echo "read_verilog $out/loop_mapped.v"
    echo "link_design vit_loop_top"
    echo "create_clock -name clk -period 10 [get_ports clk]"
    echo "set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]"
    echo "set_output_delay 0 -clock clk [all_outputs]"
    echo "set_load 0.005 [all_outputs]"
    echo "initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 10 -site CoreSite"
    echo "make_tracks"
    echo "place_pins -hor_layers Metal3 -ver_layers Metal2"
    echo "global_placement -density 0.6 -skip_io"
    echo "set_wire_rc -signal -layer Metal3"
    echo "estimate_parasitics -placement"
    echo "repair_design"
    echo "estimate_parasitics -placement"
    echo "report_checks -path_delay max -group_path_count 1 -format full -digits 3"
    echo "report_worst_slack -max -digits 3"
  } > "$out/timing.tcl"
  timeout 900 openroad -no_init -threads 2 -exit "$out/timing.tcl" > "$out/timing.log" 2>&1 \
    || { tail -n 20 "$out/timing.log"; echo "FAIL: timing estimate"; exit 1; }
  slack=$(sed -n 's/^worst slack max \(-*[0-9.]*\)$/\1/p' "$out/timing.log")
  [ -n "$slack" ] || { echo "FAIL: no worst slack in $out/timing.log"; exit 1; }
  echo "placed estimate at 1.08 V, 125 C: worst setup slack $slack ns at 10 ns"
  awk "BEGIN {exit !($slack >= 0.3)}" || { echo "FAIL: slack below the 0.3 ns uncertainty"; exit 1; }
}

case "$what" in
  lint) lint ;;
  bench) bench ;;
  synth) synth ;;
  timing) timing ;;
  all) lint; bench; synth; timing ;;
  *) echo "FAIL: unknown step $what (lint, bench, synth, timing or all; SEED=N picks the cases)"; exit 1 ;;
esac
