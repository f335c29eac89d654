#!/usr/bin/env bash
# Builds and runs the four-state reset check; RTL=DIR checks another copy of rtl/.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
rtl=${RTL:-$root/rtl}
build=${BUILD:-$root/build/bench/reset_x}

for tool in iverilog vvp timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "reset_x: $tool not found" >&2
    exit 2
  fi
done

mkdir -p "$build"
iverilog -g2012 -s reset_x_tb -o "$build/reset_x.vvp" \
  "$rtl/emulator_pkg.sv" "$rtl"/wrappers/*.sv "$root"/tb/macros/*.v \
  "$rtl"/slice/*.sv "$rtl"/top/*.sv "$root/tests/reset_x/reset_x_tb.sv"

status=0
timeout 600 vvp -n "$build/reset_x.vvp" >"$build/reset_x.log" 2>&1 || status=$?
cat "$build/reset_x.log"
if [ "$status" -ne 0 ]; then
  echo "reset_x: simulation exited with $status" >&2
  exit 1
fi
if [ "$(grep -c '^RESET_X PASS$' "$build/reset_x.log")" -ne 1 ]; then
  exit 1
fi
