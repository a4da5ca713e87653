#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/release_edge
limit=${TIME_LIMIT:-300}

fail() {
  echo "CHECK release-edge FAIL: $*"
  exit 1
}

# TOOLS AND MODELS
command -v verilator >/dev/null || fail "verilator not found"
command -v timeout >/dev/null || fail "timeout not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
        tests/release_edge/sg13g2_slgcp_1.sv)
for file in "${models[@]}" tb/vectors/reset_after_in.hex tb/vectors/reset_after_out.hex \
            tests/cases/release_edge_south_late.args; do
  [ -f "$file" ] || fail "missing $file"
done
rtl=(rtl/chdec_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/chdec_pkg.sv ] || rtl+=("$file")
done
mkdir -p "$out"

# CASES
# Every region one edge early and one edge late, and a run with no force. The bad case releases the south
# strip five edges late, after the loader has offered it the block, and must fail.
if [ "${1:-}" = bad ]; then
  cases=(bad)
  read -r -a bad_args < tests/cases/release_edge_south_late.args
else
  cases=(none)
  for region in north south west core0 core1 core2 core3; do
    cases+=("$region.early" "$region.late")
  done
fi

# BUILD
rm -rf "$out/obj"
timeout 1200 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL --assert \
  --timescale 1ns/1ps --top-module release_edge_tb --Mdir "$out/obj" -o sim \
  "${rtl[@]}" "${models[@]}" tests/release_edge/release_edge_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "build failed, see $out/build.log"; }

# RUNS
# Two at a time.
for index in "${!cases[@]}"; do
  name=${cases[$index]}
  case $name in
    none) args=(+region=none +shift=0) ;;
    bad) args=("${bad_args[@]}") ;;
    *.early) args=("+region=${name%.*}" +shift=-1) ;;
    *.late) args=("+region=${name%.*}" +shift=1) ;;
  esac
  rm -f "$out/$name.log" "$out/$name.status"
  { timeout "$limit" "$out/obj/sim" "${args[@]}" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status"; } &
  if [ $((index % 2)) -eq 1 ]; then
    wait
  fi
done
wait

# RESULTS
failed=()
for name in "${cases[@]}"; do
  log=$out/$name.log
  status=$(cat "$out/$name.status" 2>/dev/null || echo none)
  if [ "$status" = 0 ] && grep -v '^- ' "$log" | tail -n 1 | grep -q '^RELEASE EDGE PASS ' \
     && ! grep -q '^ERROR\|%Error\|Assertion failed' "$log"; then
    echo "PASS $name: $(grep '^case .* trials' "$log" | sed 's/^case [^:]*: //')"
  else
    echo "FAIL $name (exit $status): $(grep -m 1 '^ERROR\|%Error\|Assertion failed\|RELEASE EDGE FAIL' "$log" || echo "no result, see $log")"
    failed+=("$name")
  fi
done

# BAD CASE
# It must fail by a lost block, with every region released on the edge that the force gives it.
if [ "${1:-}" = bad ]; then
  log=$out/bad.log
  [ ${#failed[@]} -eq 1 ] || fail "the bad case passed"
  grep -q '^ERROR .* beats unsent and .* words missing' "$log" || fail "the bad case failed without a lost block"
  ! grep -q '^ERROR .* released on edge\|^ERROR .* flops left reset' "$log" || fail "the bad case's force missed"
  echo "CHECK release-edge PASS: the bad case failed, $(grep -c '^ERROR' "$log") errors"
  exit 0
fi
[ ${#failed[@]} -eq 0 ] || fail "${failed[*]}"
echo "CHECK release-edge PASS"
