#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/unit_test/order_merged
seed=${SEED:-1}
seeds=${ORDER_SEEDS:-4}
commit=1ae1a9c

fail() {
  echo "FAIL order_merged: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
mkdir -p "$out/rtl"

# OLD HANDSHAKE
# The tck side of this commit merges a start and a later clear that wait for the same handshake round
# into one command with both bits, which the clk side applies as a clear, then a start.
for file in chdec_test_link_tck.sv chdec_test_link_clk.sv chdec_test.sv; do
  git show "$commit:rtl/$file" > "$out/rtl/$file" || fail "no rtl/$file in commit $commit"
done
if cmp -s "$out/rtl/chdec_test_link_tck.sv" rtl/chdec_test_link_tck.sv; then
  fail "the tck side of commit $commit equals the current one"
fi

# BUILD
verilator --binary --timing -j 2 -O2 --top-module tb_order --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/obj" -o tb_order \
  rtl/chdec_sync.sv rtl/chdec_tap.sv "$out/rtl/chdec_test_link_tck.sv" "$out/rtl/chdec_test_link_clk.sv" \
  rtl/chdec_mbist.sv "$out/rtl/chdec_test.sv" tests/unit/test/tb_order.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; fail "build failed, see $out/build.log"; }

# RUNS
# Every seed must fail on sequence mismatches alone, with the bench itself working.
result=0
for run_seed in $(seq "$seed" $((seed + seeds - 1))); do
  log=$out/seed$run_seed.log
  timeout 600 "$out/obj/tb_order" +verilator+rand+reset+2 "+verilator+seed+$run_seed" > "$log" 2>&1 || true
  mismatched=$(sed -n 's/^NOTE order: .*, \([0-9]*\) mismatched$/\1/p' "$log")
  if [ -z "$mismatched" ] || grep '^ERROR' "$log" | grep -qv '^ERROR sequence '; then
    echo "FAIL order_merged seed $run_seed: the bench did not finish cleanly, see $log"
    result=1
  elif [ "$mismatched" -eq 0 ]; then
    echo "FAIL order_merged seed $run_seed: no sequence failed on the old handshake, see $log"
    result=1
  else
    echo "PASS order_merged seed $run_seed: $(sed -n 's/^NOTE order: //p' "$log")"
    grep -m 4 '^ERROR sequence' "$log" | sed 's/^ERROR /  first: /'
  fi
done
exit $result
