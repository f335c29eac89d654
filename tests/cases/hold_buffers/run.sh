#!/usr/bin/env bash
# Bad inputs for scripts/hold_buffers.tcl, each of which must stop the run
set -uo pipefail
cd "$(dirname "$0")/../../.."

openroad=${OPENROAD:-openroad}
odb=${HOLD_ODB:-build/core/4_cts.odb}
out=${OUT:-build/hold-work/tests}
timeout=${TIMEOUT:-900}

command -v "$openroad" > /dev/null || { echo "hold buffers test: $openroad is not on PATH" >&2; exit 1; }
[ -f "$odb" ] || { echo "hold buffers test: there is no file $odb" >&2; exit 1; }
mkdir -p "$out"

run_case() {
  local name=$1
  shift
  env "$@" OUT="$out/$name" timeout "$timeout" "$openroad" -threads 4 -no_init -no_splash -exit \
    scripts/hold_buffers.tcl > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
}

# A case passes when the run stops with status 2 and every pattern is in its log
expect_failure() {
  local name=$1
  shift
  local status
  status=$(cat "$out/$name.status")
  if [ "$status" != 2 ]; then
    echo "hold buffers test: FAIL, $name ended with status $status, not 2" >&2
    tail -n 5 "$out/$name.log" >&2
    return 1
  fi
  for pattern in "$@"; do
    if ! grep -q -E -- "$pattern" "$out/$name.log"; then
      echo "hold buffers test: FAIL, $name has no line matching '$pattern'" >&2
      tail -n 5 "$out/$name.log" >&2
      return 1
    fi
  done
  echo "hold buffers test: $name fails as it must"
  grep -m 1 'ERROR' "$out/$name.log" | sed 's/^/  /'
}

failed=0

# Missing database
run_case missing_odb HOLD_ODB="$out/no_such.odb" HOLD_PLACE_ODB="$odb" CORNERS=ff
expect_failure missing_odb "ERROR, there is no file $out/no_such.odb" || failed=1

# Missing slice view
run_case missing_view HOLD_ODB="$odb" CORNERS=ff MACRO_LIBS="$out/no_such_ff.lib"
expect_failure missing_view "ERROR, there is no file $out/no_such_ff.lib" || failed=1

# The placed database against itself: no buffer is new
run_case no_buffers HOLD_ODB="${HOLD_PLACE_ODB:-build/core/3_place.odb}" CORNERS=ff
expect_failure no_buffers "ERROR, no instance of .* matches hold\*" || failed=1

# A tree leaf buffer in place of a hold buffer. Its loads are register clock
# pins, which fit no class, so they must be listed under other by name, and
# with no timed path through it the run stops.
run_case clock_leaf HOLD_ODB="$odb" CORNERS=ff HOLD_PATTERN=clkbuf_leaf_7_clknet_region_1_0
expect_failure clock_leaf "^other +1 +1 " "Unclassified chains \(other\):" \
  "clkbuf_leaf_7_clknet_region_1_0: .*/CLK" "ERROR, no chain has a timed path" || failed=1

if [ "$failed" != 0 ]; then
  exit 1
fi
echo "hold buffers test: every bad input fails"
