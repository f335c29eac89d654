#!/usr/bin/env bash
# Stages are redone by the content of their inputs, shown with stub tools
# usage: tests/cases/stamps/run.sh WORK
set -uo pipefail

work=${1:?usage: tests/cases/stamps/run.sh WORK}
log=$work/test.log
root=build/stamp-test
goals="kit synth-slice synth-core pnr slice-final core-final"
stubs=(OPENROAD="tests/cases/stamps/stub.sh openroad" YOSYS="tests/cases/stamps/stub.sh yosys"
  KLAYOUT="tests/cases/stamps/stub.sh klayout" STREAM=tests/cases/stamps/stream.sh)

# The make that runs this script hands its flags and variables down through
# the environment, where they would override those given below.
unset MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL

fail() {
  echo "test-stamps: FAIL, $*" >&2
  echo "test-stamps: log in $log" >&2
  exit 1
}

note() {
  echo "test-stamps: $*" | tee -a "$log"
}

for tool in git make timeout sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
rm -rf "$work"
mkdir -p "$work"
: > "$log"

# Stage outputs, a grouped stage named by one of them
sorted() {
  printf '%s\n' "$@" | LC_ALL=C sort -u
}
slice_to_place="slice/2_floorplan.odb slice/2_pdn.odb slice/3_place.odb slice/reports/3_place.png"
slice_from_cts="slice/4_cts.odb slice/5_1_global_route.odb slice/5_3_eco.odb
  slice/6_final.odb slice/6_final.gds slice/reports/6_final.png"
slice_views="slice/views/emulator_slice_ss.lib slice/views/emulator_slice_tt.lib slice/views/emulator_slice_ff.lib"
core_to_place="core/2_floorplan.odb core/2_pdn.odb core/3_place.odb core/reports/3_place.png"
core_from_cts="core/4_cts.odb core/5_1_global_route.odb core/5_3_eco.odb core/5_4_touchup.odb
  core/6_final.odb core/6_final.gds core/reports/6_final.png"
every_stage="kit/asap7.stamp slice/synth/emulator_slice.v core/synth/emulator_core.v
  $slice_to_place $slice_from_cts $slice_views $core_to_place $core_from_cts"

# make in a copy, with the stub tools
flow() {
  local dir=$1
  shift
  timeout 600 make -C "$dir" --no-print-directory BUILD=$root "${stubs[@]}" "$@"
}

# checkout SOURCE DEST: a fresh clone of SOURCE with the changes of its
# working tree copied over, so that every source file gets a new date
checkout() {
  git clone -q --no-hardlinks "$1" "$2" || return 1
  (cd "$1" && git ls-files -z -c -o --exclude-standard) | while IFS= read -r -d '' file; do
    if [ -e "$1/$file" ]; then
      mkdir -p "$(dirname "$2/$file")" && cp "$1/$file" "$2/$file" || exit 1
    else
      rm -f "$2/$file"
    fi
  done
}

# stages NAME DIR ARGUMENT...: outputs that make remakes, or would remake
# under -n, taken from its --debug=b lines. The whole output goes to the log.
stages() {
  local name=$1 dir=$2 status
  shift 2
  flow "$dir" --debug=b "$@" > "$work/$name.out" 2>&1
  status=$?
  {
    echo "=== $name: make $* in $dir"
    grep -v -E '^(GNU Make|Built for|Copyright|License|This is free|There is NO)' "$work/$name.out"
    echo
  } >> "$log"
  if [ $status -ne 0 ]; then
    tail -n 20 "$work/$name.out" >&2
    echo "test-stamps: $name: make stopped with status $status" >&2
    return 1
  fi
  sed -n "s|^ *Must remake target '$root/\(.*\)'\.$|\1|p" "$work/$name.out" \
    | sed '/^stamps\//d; s|/6_final\.def$|/6_final.odb|; s|/views/emulator_slice\.lef$|/views/emulator_slice_ss.lib|' \
    | LC_ALL=C sort -u > "$work/$name.stages"
  { echo "--- $name: stages remade: $(wc -l < "$work/$name.stages")"; sed 's/^/  /' "$work/$name.stages"; echo; } >> "$log"
  cat "$work/$name.stages"
}

# expect NAME EXPECTED ACTUAL
expect() {
  [ "$2" = "$3" ] && return 0
  echo "test-stamps: $1: the stages differ from those expected (<) :" >&2
  diff <(echo "$2") <(echo "$3") | grep '^[<>]' | sed 's/^/  /' >&2
  return 1
}

count() {
  if [ -z "$1" ]; then echo 0; else echo "$1" | wc -l; fi
}

# fresh NAME: a fresh clone of the first copy beside it, with the build root
# restored with its dates
fresh() {
  local dest=$work/$1
  checkout "$first" "$dest" && cp -a "$first/build" "$dest/build" || fail "$1: could not make $dest"
  [ "$dest/flow/cts.tcl" -nt "$dest/$root/slice/4_cts.odb" ] \
    || fail "$1: flow/cts.tcl is not newer than 4_cts.odb, so the copy shows nothing about dates"
}

# unchanged NAME DIR ARGUMENT...: the check that a fresh clone redoes nothing.
# Returns 1 when make would redo a stage and 2 when make itself failed.
unchanged() {
  local name=$1 dir=$2 list status
  shift 2
  flow "$dir" -q "$@" $goals >> "$log" 2>&1
  status=$?
  list=$(stages "$name" "$dir" -n "$@" $goals) || return 2
  if [ $status -eq 0 ] && [ -z "$list" ]; then
    echo "$name: PASS, make -q and make -n redo nothing"
    return 0
  fi
  if [ $status -ne 1 ]; then
    echo "$name: make -q stopped with status $status"
    return 2
  fi
  echo "$name: FAIL, make -q gives 1 and make -n would redo $(count "$list") stages ($(echo "$list" | head -n 3 | paste -sd ' ') ...)"
  return 1
}

# First build
first=$work/first
checkout . "$first" || fail "could not copy the checkout to $first"
list=$(stages first "$first" $goals) || fail "the first build stopped"
expect first "$(sorted $every_stage)" "$list" || fail "the first build did not run every stage once"
[ "$(ls "$first/build")" = stamp-test ] || fail "the first build wrote outside $root: $(ls "$first/build")"
flow "$first" -q $goals >> "$log" 2>&1 || fail "make -q after the first build gives $?"
note "first build: $(count "$list") stages in $first/$root"

# A dry run in an empty build root names every stage
checkout "$first" "$work/empty" || fail "could not copy the checkout to $work/empty"
list=$(stages empty "$work/empty" -n $goals) || fail "the dry run in an empty build root stopped"
expect empty "$(sorted $every_stage)" "$list" || fail "the dry run in an empty build root"
note "empty build root: PASS, make -n names all $(count "$list") stages"

# Same sources, new dates
fresh fresh
result=$(unchanged fresh "$work/fresh")
status=$?
note "$result"
[ $status -eq 0 ] || fail "a fresh clone of the same sources redoes stages"

# Bad input: file dates alone
fresh dates
result=$(unchanged dates "$work/dates" STAMPS=0)
status=$?
note "$result"
[ $status -eq 1 ] || fail "with STAMPS=0 the check does not fail on a fresh clone"
note "dates: the check fails as it must when stages depend on file dates"

# One stage script edited: that stage and the later ones
echo "# edited by make test-stamps" >> "$work/fresh/flow/cts.tcl"
expected=$(sorted $slice_from_cts $slice_views $core_from_cts)
list=$(stages cts-dry-run "$work/fresh" -n $goals) || fail "the dry run after the edit of flow/cts.tcl stopped"
expect cts-dry-run "$expected" "$list" || fail "make -n after the edit of flow/cts.tcl"
list=$(stages cts "$work/fresh" $goals) || fail "the run after the edit of flow/cts.tcl stopped"
expect cts "$expected" "$list" || fail "the run after the edit of flow/cts.tcl"
flow "$work/fresh" -q $goals >> "$log" 2>&1 || fail "make -q after the edit of flow/cts.tcl gives $?"
note "flow/cts.tcl edited: PASS, make -n and make redo the $(count "$list") stages from 4_cts of both levels"

# Slice views with new content: the core from its floorplan on. A dry run
# cannot know that the views will change, so it names only the views.
echo "# edited by make test-stamps" >> "$work/fresh/flow/abstract.tcl"
list=$(stages abstract-dry-run "$work/fresh" -n $goals) || fail "the dry run after the edit of flow/abstract.tcl stopped"
expect abstract-dry-run "$(sorted $slice_views)" "$list" || fail "make -n after the edit of flow/abstract.tcl"
list=$(stages abstract "$work/fresh" $goals) || fail "the run after the edit of flow/abstract.tcl stopped"
expect abstract "$(sorted $slice_views $core_to_place $core_from_cts)" "$list" \
  || fail "the run after the edit of flow/abstract.tcl"
flow "$work/fresh" -q $goals >> "$log" 2>&1 || fail "make -q after the edit of flow/abstract.tcl gives $?"
note "flow/abstract.tcl edited: PASS, make -n names the 3 views, and make redoes them and the $(($(count "$list") - 3)) core stages"

# Bad input: a missing input file, also in a dry run
stamp=$root/stamps/missing-input
for option in "" -n; do
  (cd "$work/fresh" && flow/stamp.sh $option "$stamp" -s text flow/missing.tcl) > "$work/missing.out" 2>&1
  status=$?
  cat "$work/missing.out" >> "$log"
  [ $status -ne 0 ] || fail "flow/stamp.sh $option passed a missing input file"
  grep -q "flow/missing.tcl is missing" "$work/missing.out" \
    || fail "flow/stamp.sh $option stopped for another reason: $(cat "$work/missing.out")"
  [ ! -e "$work/fresh/$stamp" ] || fail "flow/stamp.sh $option wrote $stamp for a missing input file"
done
note "missing input: flow/stamp.sh fails as it must, with and without -n: $(cat "$work/missing.out")"

note "every case behaves as it must, log in $log"
