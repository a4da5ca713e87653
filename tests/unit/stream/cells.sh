#!/bin/sh
# Synthesises the loader, the output packer and the CRC step on the slow-corner library and prints cell counts.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit_stream/synth"
lib="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
mkdir -p "$out"
test -f "$lib"

for top in chdec_loader chdec_output chdec_crc24; do
  yosys -q -l "$out/$top.log" -p "read_slang $root/rtl/chdec_crc24.sv $root/rtl/$top.sv --top $top; \
    synth -top $top -flatten; dfflibmap -liberty $lib; abc -D 10000 -liberty $lib; opt_clean; \
    tee -q -o $out/$top.stat stat -liberty $lib"
  cells=$(awk '$NF == "cells" {print $1}' "$out/$top.stat")
  flops=$(awk '/sg13g2_dfrbp/ {n += $1} END {print n + 0}' "$out/$top.stat")
  test -n "$cells"
  echo "$top cells $cells flip-flops $flops"
done
