#!/bin/bash
set -euo pipefail
out=build/test_pins
mkdir -p $out
command -v iverilog >/dev/null || { echo "FAIL: iverilog not found"; exit 1; }
iverilog -g2012 -o $out/test_pins.vvp tb/chdec_test_pin_check.sv tests/cases/test_pins.sv
vvp -n $out/test_pins.vvp +period=40 > $out/shift.log
vvp -n $out/test_pins.vvp +period=10 > $out/func.log
cat $out/shift.log $out/func.log | grep "test pin check"
# 40 ns: every change leaves a full period; 10 ns: every change of test_mode and scan_en fails.
grep -q "^test pin check: 0 failures at a 40.0 ns clk" $out/shift.log || { echo "FAIL: check fails at the shift period"; exit 1; }
grep -q "^test pin check: 9 failures at a 10.0 ns clk" $out/func.log || { echo "FAIL: check misses changes at the functional period"; exit 1; }
echo "PASS: test pin check"
