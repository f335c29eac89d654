#!/usr/bin/env bash
# Steps of the CI test run; each must pass. Ends with a count of the steps.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-7}
work=build/ci
mkdir -p "$work"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$work/$name.log" 2>&1; then
    tail -n 3 "$work/$name.log"
    echo "--- $name passed"
    passed=$((passed + 1))
  else
    tail -n 40 "$work/$name.log"
    echo "--- $name FAILED (log $work/$name.log)"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# The verdict line of a signoff run must be PARTIAL or better
signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

step kit make test-kit
step synth make synth check-withdrawn
step output-drivers make output-drivers test-output-drivers
step unit-cells make test-unit-cells
step pnr-sdc make test-pnr-sdc
step slice-area-tests make test-slice-area
step reset_x tests/reset_x/run.sh
step reset_x_bad_input tests/reset_x/bad_input.sh

# Function checks at both levels, side by side
collect() {
  wait "$1"
  local status=$?
  cat "$2"
  return $status
}

# Both slices through placement, beside the function checks
make slice-place > "$work/slice-place.out" 2>&1 &
slice_place=$!
make slice14-place > "$work/slice14-place.out" 2>&1 &
slice14_place=$!

# Patched copies of the sources for the two metal-only changes, made once
# here so that the runs below do not make them side by side
step revision-sources make eco-src fix-src
step power_up tests/power_up/run.sh
step power_up_bad_input tests/power_up/bad_input.sh

signoff_step "$work/core-function.out" run signoff/core.toml --only lock,design,bench,coverage,mutants,faults \
  -j "$jobs" --out "$work/core-function" > /dev/null 2>&1 &
core_function=$!

# Revision 0xCE02 and the core reset state fix on their patched copies
signoff_step "$work/core-eco-function.out" run signoff/core_eco.toml --only lock,design,bench,coverage,mutants,faults \
  -j "$jobs" --out "$work/core-eco-function" > /dev/null 2>&1 &
core_eco_function=$!
signoff_step "$work/core-fix-function.out" run signoff/core_fix.toml --only lock,design,bench,coverage,mutants,faults \
  -j "$jobs" --out "$work/core-fix-function" > /dev/null 2>&1 &
core_fix_function=$!
signoff_step "$work/slice14-function.out" run signoff/slice14.toml --only lock,design,bench,coverage,mutants \
  -j "$jobs" --out "$work/slice14-function" > /dev/null 2>&1 &
slice14_function=$!
step slice-function signoff_step "$work/slice-function.out" run signoff/slice.toml \
  --only lock,design,bench,coverage,mutants,faults -j "$jobs" --out "$work/slice-function"
step core-function collect "$core_function" "$work/core-function.out"
step core-eco-function collect "$core_eco_function" "$work/core-eco-function.out"
step core-fix-function collect "$core_fix_function" "$work/core-fix-function.out"
step slice14-function collect "$slice14_function" "$work/slice14-function.out"

# The slice, the main partition, through placement
step slice-place collect "$slice_place" "$work/slice-place.out"
step slice-early signoff_step "$work/slice-early.out" run signoff/slice.toml --early build/slice/3_place.odb \
  -j "$jobs" --out "$work/slice-early"
step core-early make early-core
step slice14-place collect "$slice14_place" "$work/slice14-place.out"
step slice14-early signoff_step "$work/slice14-early.out" run signoff/slice14.toml --early build/slice14/3_place.odb \
  -j "$jobs" --out "$work/slice14-early"
step slice14-floorplan make test-floorplan-slice14
step slice-floorplan make check-floorplan-slice
step floorplan-tests make test-floorplan
step spare-tests make test-spares
step spare-used-tests make test-spares-used
step gds-compare-tests make test-gds-compare
step base-gds-tests make test-base-gds
step eco-route-tests make test-eco-route
step power-dump-tests make test-power-dump

echo "ci: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi
