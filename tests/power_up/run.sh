#!/usr/bin/env bash
# Power-up case on a patched copy of the sources; SRC=DIR (default the fixed copy)
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
src=${SRC:-build/fix/src}
build=${BUILD:-$root/build/bench/power_up}
cd "$root"

for tool in verilator python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "power_up: $tool not found" >&2
    exit 2
  fi
done
if [ ! -f "$src/designs/core.json" ]; then
  echo "power_up: $src/designs/core.json not found (make fix-src)" >&2
  exit 2
fi

files=$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['files'] + d['bench']['files']))" \
  "$src/designs/core.json")
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "power_up: $file not found" >&2
    exit 2
  fi
done

# Both tops are kept: the bench and the power-up sequence beside it
mkdir -p "$build"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  -DFUNCTIONAL --cc --main --exe --prefix Vbench -o bench \
  --x-initial unique --x-assign unique -Mdir "$build/obj" -j 2 --build \
  tb/macros/*.v $files tests/power_up/power_up_tb.sv > "$build/build.log" 2>&1 || {
  tail -n 20 "$build/build.log"
  echo "power_up: the bench did not build" >&2
  exit 1
}

# Flops power up as zeros, as ones, and at random
failed=0
for test in ring conflicts; do
  for start in "0 1" "1 1" "2 1" "2 2" "2 3"; do
    set -- $start
    log=$build/$test-$1-$2.log
    status=0
    timeout 300 "$build/obj/bench" +verilator+rand+reset+$1 +verilator+seed+$2 +test=$test \
      +period_ns=0.93 > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log" && grep -q '^power_up: core_clk started' "$log" \
      && [ "$(grep -c '^power_up: \(POLL\|WRITE\) answered 10$' "$log")" -eq 2 ]; then
      echo "power_up: $test, flops $1, seed $2: PASS"
    else
      echo "power_up: $test, flops $1, seed $2: FAIL (exit $status)"
      grep -m 3 -E 'ring:|BENCH FAIL|Error' "$log" || tail -n 5 "$log"
      failed=$((failed + 1))
    fi
  done
done
if [ "$failed" -ne 0 ]; then
  echo "power_up: $failed runs failed"
  exit 1
fi
echo "POWER_UP PASS"
