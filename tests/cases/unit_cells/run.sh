#!/usr/bin/env bash
# Bad inputs for scripts/unit_cells.py, each of which must stop it
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/unit_cells
out=${OUT:-build/unit-cells/tests}
rm -rf "$out"
mkdir -p "$out/empty_kit"

run_case() {
  local name=$1
  shift
  timeout 600 python3 scripts/unit_cells.py slice --out "$out/$name" "$@" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
}

# A case passes when the run ends with status 1, its log matches the pattern
# and no table is left behind.
expect_failure() {
  local name=$1
  local pattern=$2
  local status
  status=$(cat "$out/$name.status")
  if [ "$status" != 1 ]; then
    echo "unit cells test: FAIL, $name ended with status $status, not 1" >&2
    tail -n 5 "$out/$name.log" >&2
    return 1
  fi
  if ! grep -q -E -- "$pattern" "$out/$name.log"; then
    echo "unit cells test: FAIL, $name has no line matching '$pattern'" >&2
    tail -n 5 "$out/$name.log" >&2
    return 1
  fi
  if [ -e "$out/$name/slice.txt" ]; then
    echo "unit cells test: FAIL, $name left a table" >&2
    return 1
  fi
  echo "unit cells test: $name fails as it must"
  grep -m 1 'ERROR' "$out/$name.log" | sed 's/^/  /'
}

failed=0

# Good statistics, so that the cases below fail on their own fault alone
run_case good --unit-stat $cases/unit_stat.txt --flat-stat $cases/flat_stat.txt
if [ "$(cat "$out/good.status")" != 0 ] ||
    ! grep -q -E '^total, units kept +55 +18 +1 +3$' "$out/good/slice.txt" ||
    ! grep -q -E '^total, flat +55 +24 +1 +3$' "$out/good/slice.txt"; then
  echo "unit cells test: FAIL, the good statistics do not give the expected table" >&2
  cat "$out/good.log" >&2
  failed=1
else
  echo "unit cells test: the good statistics pass"
fi

run_case unparsed_unit --unit-stat $cases/unparsed_stat.txt --flat-stat $cases/flat_stat.txt
expect_failure unparsed_unit "unparsed_stat.txt:38: unparsed line: '2 +- latches'" || failed=1

run_case unparsed_flat --unit-stat $cases/unit_stat.txt --flat-stat $cases/unparsed_flat_stat.txt
expect_failure unparsed_flat "unparsed_flat_stat.txt:19: unparsed line: '10 +0.437'" || failed=1

run_case missing_flat --unit-stat $cases/unit_stat.txt --flat-stat "$out/no_such_stat.txt"
expect_failure missing_flat "no statistics file .*no_such_stat.txt" || failed=1

run_case missing_source --design $cases/missing_source.json --flat-stat $cases/flat_stat.txt
expect_failure missing_source "missing source rtl/slice/slice_scheduler.sv" || failed=1

run_case missing_liberty --kit "$out/empty_kit" --flat-stat $cases/flat_stat.txt
expect_failure missing_liberty "synthesis stopped: .*missing Liberty file .*empty_kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" ||
  failed=1

if [ "$failed" != 0 ]; then
  exit 1
fi
echo "unit cells test: every bad input fails"
