#!/usr/bin/env bash
# The power-up case must fail on the 0xCE02 sources, whose reset state flag needs a core_clk edge.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
build=$root/build/bench/power_up_bad
rm -rf "$build"

status=0
SRC=build/eco/src BUILD=$build "$root/tests/power_up/run.sh" > "$build.log" 2>&1 || status=$?
if [ "$status" -eq 0 ]; then
  echo "power_up bad input: FAIL, the check passed the 0xCE02 sources" >&2
  exit 1
fi
if [ "$status" -ne 1 ] || ! grep -q 'ring: status 00, expected 10 under mask f0\|ring: BUSY with no access outstanding' "$build.log"; then
  echo "power_up bad input: FAIL, the run stopped without the ring's miss (exit $status)" >&2
  tail -n 20 "$build.log" >&2
  exit 1
fi
echo "power_up bad input: the 0xCE02 sources fail the check as they must"
grep -m 3 'ring:' "$build.log"
