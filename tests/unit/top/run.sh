#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit_top"
bench_dir="$root/tests/unit/top"
mkdir -p "$out"
cd "$root"

failed=0

run_bench() {
  local name=$1
  local package=$2
  shift 2
  local dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$(basename "$1" .sv)" --Mdir "$dir" -o sim \
      "$package" "${@:2}" "$1" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: build failed, see $dir/build.log"
    failed=1
    return
  fi
  if ! timeout 300 "$dir/sim" > "$dir/run.log" 2>&1; then
    echo "FAIL $name: simulation exited with an error or timed out, see $dir/run.log"
    failed=1
    return
  fi
  if [ "$(grep -v "^- " "$dir/run.log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" "$dir/run.log"; then
    echo "FAIL $name: see $dir/run.log"
    failed=1
    return
  fi
  echo "PASS $name $(grep '^FIGURE' "$dir/run.log" | tr '\n' ' ')"
}

# The QPP bench also runs at both ends of the accepted window range, on a package copy in the build.
window_package() {
  local window=$1
  local file="$out/package_window$window/chdec_pkg.sv"
  mkdir -p "$(dirname "$file")"
  sed -E "s/localparam int WINDOW = [0-9]+;/localparam int WINDOW = $window;/" rtl/chdec_pkg.sv > "$file"
  if ! grep -q "localparam int WINDOW = $window;" "$file"; then
    echo "FAIL window $window: package has no WINDOW parameter to set" >&2
    failed=1
  fi
  echo "$file"
}

run_bench qpp rtl/chdec_pkg.sv "$bench_dir/chdec_qpp_tb.sv" rtl/chdec_qpp.sv
run_bench qpp_window24 "$(window_package 24)" "$bench_dir/chdec_qpp_tb.sv" rtl/chdec_qpp.sv
run_bench qpp_window48 "$(window_package 48)" "$bench_dir/chdec_qpp_tb.sv" rtl/chdec_qpp.sv
run_bench xbar rtl/chdec_pkg.sv "$bench_dir/chdec_xbar_tb.sv" rtl/chdec_xbar.sv
run_bench term rtl/chdec_pkg.sv "$bench_dir/chdec_term_tb.sv" rtl/chdec_term.sv
run_bench stop rtl/chdec_pkg.sv "$bench_dir/chdec_stop_tb.sv" rtl/chdec_stop.sv
run_bench seq rtl/chdec_pkg.sv "$bench_dir/chdec_seq_tb.sv" rtl/chdec_seq.sv
run_bench mbist_start rtl/chdec_pkg.sv "$bench_dir/chdec_mbist_start_tb.sv" rtl/chdec_loader.sv rtl/chdec_seq.sv \
  rtl/chdec_mbist.sv

if [ "$failed" -ne 0 ]; then
  echo "UNIT TOP FAIL"
  exit 1
fi
echo "UNIT TOP PASS"
