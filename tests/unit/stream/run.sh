#!/bin/sh
# Builds and runs the loader and output unit testbenches; exits non-zero on any failure.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit_stream"
mkdir -p "$out"
seeds=${SEEDS:-"1 2 3"}
status=0

python=${PYTHON_EXE:-python3}
if ! "$python" "$root/tests/unit/stream/config_vectors.py" "$out/configs.txt" > "$out/configs.log" 2>&1; then
  echo "FAIL configuration vectors from the model, see $out/configs.log"
  exit 1
fi

for bench in loader output; do
  top="chdec_${bench}_tb"
  rm -rf "$out/$bench" "$out/$bench".seed*.log
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      -Mdir "$out/$bench" -o "$top" \
      "$root/rtl/chdec_crc24.sv" "$root/rtl/chdec_$bench.sv" "$root/tests/unit/stream/$top.sv" \
      > "$out/$bench.build.log" 2>&1; then
    echo "FAIL $bench: build, see $out/$bench.build.log"
    status=1
    continue
  fi
  for seed in $seeds; do
    log="$out/$bench.seed$seed.log"
    timeout 300 "$out/$bench/$top" +seed="$seed" +configs="$out/configs.txt" > "$log" 2>&1
    verdict=$(grep "^BENCH " "$log" | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "^ERROR\|BENCH FAIL" "$log"; then
      echo "PASS $bench seed $seed"
    else
      echo "FAIL $bench seed $seed, see $log"
      status=1
    fi
  done
done
exit $status
