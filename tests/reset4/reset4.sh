#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/checks/reset4
limit=${TIME_LIMIT:-1800}

fail() {
  echo "CHECK reset4 FAIL: $*"
  exit 1
}

# TOOLS AND MODELS
for tool in iverilog vvp yosys python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams=(RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist)
models=()
for name in "${srams[@]}"; do
  models+=("$sram/$name.v")
done
models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         "$cells/sg13g2_udp.v")
for file in "${models[@]}" "$cells/sg13g2_stdcell.v"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# Icarus ignores the cells' timing checks, which leaves their delayed_ inputs undriven, so a copy without the
# specify blocks is made. Register outputs get 100 ps, because with zero delay a register behind a longer
# clock path takes its neighbour's new value.
python3 - "$cells/sg13g2_stdcell.v" "$out/sg13g2_stdcell.v" <<'EOF' || fail "cannot prepare the cell models"
import pathlib
import re
import sys

source, target = sys.argv[1:]
text = pathlib.Path(source).read_text()
text, blocks = re.subn(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
text, outputs = re.subn(r"^(\s*)buf\s*\(\s*(Q|Q_N)\s*,", r"\1buf #0.1 (\2,", text, flags=re.M)
if blocks < 50 or outputs < 16 or "delayed_" not in text:
    sys.exit(f"unexpected cell library {source}")
pathlib.Path(target).write_text(text.replace("delayed_", ""))
EOF
models+=("$out/sg13g2_stdcell.v")

# DESIGN
# The RTL is simulated when Icarus reads it, else a netlist that Yosys maps onto the kit's cells.
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ -n "${NETLIST:-}" ]; then
  read -r -a design <<< "$NETLIST"
  for file in "${design[@]}"; do
    [ -s "$file" ] || fail "missing or empty netlist $file"
  done
  input="netlist ${design[*]}"
elif iverilog -g2012 -o "$out/rtl.vvp" -s chdec_cluster "${rtl[@]}" "${models[@]}" > "$out/rtl_compile.log" 2>&1; then
  design=("${rtl[@]}")
  input="RTL"
else
  netlist=$out/chdec_cluster_synth.v
  stale=0
  [ -s "$netlist" ] || stale=1
  for file in "${rtl[@]}" tests/reset4/synth.tcl; do
    if [ "$file" -nt "$netlist" ]; then
      stale=1
    fi
  done
  if [ "$stale" -eq 1 ]; then
    echo "reset4: Icarus cannot read the RTL ($(grep -m1 -E 'error' "$out/rtl_compile.log")), synthesizing it"
    TOP=chdec_cluster SRAMS="${srams[*]}" RTL_FILES="${rtl[*]}" OUTPUT=$netlist TMPDIR=/tmp \
      timeout "$limit" yosys -q -l "$out/synth.log" -c tests/reset4/synth.tcl > /dev/null 2>&1 \
      || { rm -f "$netlist"; fail "synthesis failed, see $out/synth.log"; }
  fi
  design=("$netlist")
  input="netlist synthesized from the RTL"
fi
echo "reset4: $input"

# SIMULATION
iverilog -g2012 -o "$out/reset4.vvp" -s reset4_tb tests/reset4/reset4_tb.sv "${design[@]}" "${models[@]}" \
  > "$out/compile.log" 2>&1 || { grep -m5 error "$out/compile.log"; fail "Icarus cannot build the simulation, see $out/compile.log"; }
status=0
timeout "$limit" vvp -n "$out/reset4.vvp" > "$out/sim.log" 2>&1 || status=$?
grep -E '^(ERROR|status word|resets|RESET4)' "$out/sim.log" | head -20
[ "$status" -ne 124 ] || fail "time-out after $limit s"
[ "$status" -eq 0 ] || fail "vvp exited with $status, see $out/sim.log"
verdict=$(grep -m1 -E '^RESET4 (PASS|FAIL)' "$out/sim.log")
[ -n "$verdict" ] || fail "the simulation did not finish, see $out/sim.log"
[ "$verdict" = "RESET4 PASS" ] || fail "${verdict#RESET4 FAIL: }, see $out/sim.log"
! grep -q '^ERROR' "$out/sim.log" || fail "errors in $out/sim.log"
echo "CHECK reset4 PASS"
