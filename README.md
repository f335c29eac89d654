# Channel-emulation core

The channel-emulation core of a massive-MIMO channel emulator ASIC. It
applies an 8-tap fading channel to each of the 64 links between 16
base-station ports and 4 user ports at 30.72 MS/s, one direction at a
time, with the uplink matrix the transpose of the downlink one. It is
built on ASAP7 at 1.0752 GHz as four hardened slices (`emulator_slice`,
eight 256x64 delay-line memories and four 64x64 coefficient banks each)
under a top level (`emulator_core`, six 128x64 snapshot banks), 54 macros
in all.

<img src="runs/core_units.png" alt="Floorplan of the routed core" width="560">

Floorplan of the routed top: the four slices and the six snapshot banks in
grey, the top's flops coloured by unit, other cells in light grey, power
straps left out (runs/README.rst gives the colours; runs/slice_units.png
is the slice).

## Status

The current design is release 1.4. Its top is the routed 1.3.2 top,
unchanged: the 1.2 top with two metal-only changes, revision 0xCE02, which
adds the sticky SWITCH_OVERRUN flag in STATUS bit 7 and reads
IDENTIFICATION 0xCE02 (doc/interface.rst, Switch overrun), and the core
reset state fix, which makes the register ring see a core reset while
either clock is stopped (doc/specification.rst, Core reset alone). Both
changes use spare cells and route on M2 to M4 only. Its slice is the 1.2
slice's RTL, outline, pins and abstract laid out again with its area
recovered, at 52.01% against the specification's 54% (doc/specification.rst,
Slice area). The 1.2 design stays frozen and make rebuilds it, each
metal-only change is a patch in `eco/` that make applies to a copy of the
sources (doc/integration.rst, Metal-only change), and the 1.4 slice is a
variant of the slice flow in `area/`.

**Release 1.4 gave SIGNOFF PASS at both levels, but not in one run, and
misses two of the project's own targets.** Its release run was `make
signoff-14` in one clone and one build folder, started empty, in three
sittings: db59877 from 19:00:01 UTC on 2026-12-27, until the 1.2 top's
touch-up was killed for want of memory; db59877 again from 21:36, until
`check-base-gds-132` failed because that commit never built the 1.2 top's
GDS; and 3dc436a, which builds it, from 23:06:39 to 00:09:59 on
2026-12-28, with make's exit status 2. The third sitting gave `SIGNOFF
PASS slice14: 28 passed` and `SIGNOFF PASS core14: 31 passed`,
`check-base-gds-132: PASS` (the 1.2 slice and top, the 0xCE02 top and the
1.3.2 top match their releases' digests), the GDS comparison against the
1.3.2 top and the hand-off passed, and so did every own check of the slice
and the top but one. It failed on two steps:
`make compare-slice-views`, whose two misses are the project's own targets
against the 1.2 slice and stand in signoff/pending (the latest register
clock arrival +10.4 ps at SS and +11.0 ps at FF against 3 ps, and 77 of
312 FF hold values above 1.2's), and `test-own-checks-14`, which lacked
the 1.2 slice's check files; at 63562dd, which makes them first, `make
release-tests-14` on the same folder passed (runs/closure.rst, Release 1.4
run). No target of the specification is missed.

**Since 1.4, the top's constraints give the slices' clock pins the
clock's 28 ps of setup uncertainty** (constraints/core_func.sdc and
core_shift.sdc, commit 4049930). Until then the pins had a hold
uncertainty of their own alone, which takes the place of the clock's for
setup too, so every setup check at a slice input was timed with no
uncertainty. The figures of the targets table below come from the 1.4
release run, with those earlier constraints; flat timing has not been run
again. **With the corrected constraints the current 1.4 top gives `SIGNOFF PASS
core14: 31 passed`** (setup +11.7 ps at SS, hold +3.8 ps at FF, the 1.4
figures unchanged), on a rebuild of 4049930 from an empty folder, beside
`SIGNOFF PASS slice14: 28 passed` in the same folder; two runs, not one
`make signoff-14`. **The 1.3.2 top passed every sign-off check but
`levels`** (`SIGNOFF FAIL core_fix: 30 passed; failed: levels`,
setup +11.7 ps at SS and hold +4.2 ps at FF, on a rebuild of 4049930 from
an empty folder). `levels` failed because that folder held no sign-off
run of the 1.2 slice, which `make signoff` runs first and that sequence
did not. After `SIGNOFF PASS slice: 29 passed` in that folder, `signoff
run --only levels` on the 1.3.2 top passed; no whole run followed, so
1.3.2 is not signed off with the corrected constraints. The
released layouts do not change: the 1.2 top's layout stages read a copy of
the constraints with that setup value at 0, as they were built
(flow/pnr_sdc.sh, `make test-pnr-sdc`), and a rebuild of 4049930 from an
empty folder gave `check-base-gds-132: PASS` (the 1.2 slice and top, the
0xCE02 top and the 1.3.2 top match their release digests;
runs/closure.rst, Setup uncertainty at the slices' clock pins).

Release 1.3.2 (the 1.2 slice under the same top) is the last release
signed off in one run from an empty folder; its slice misses the 54%.
With the current testbench, the released 1.2 and 0xCE02 tops gave
`SIGNOFF PASS core: 31 passed` and `SIGNOFF PASS core_eco: 32 passed` on
the development build at 63562dd (runs/closure.rst, Release 1.4 run).

The specification's definition of sign-off is one `make signoff` run from
a clean checkout that gives SIGNOFF PASS at every level with every own
check passing. Each release's runs:

| release | content | tag | sign-off |
|---|---|---|---|
| 1.0 | both levels, top not closed | v1.0 | slice only, in one run of d040002 from an empty folder |
| 1.1 | both levels | v1.1 | signed off: one run of 076ee9f from an empty folder, SIGNOFF PASS at both levels |
| 1.2 | spare cells at both levels | v1.2 | SIGNOFF PASS at both levels, but in one release run resumed in four sittings at commits 3652b4c to abc01f3, so not one run |
| 1.3 | revision 0xCE02 | v1.3 | SIGNOFF PASS at all three levels in a run of 33e23fd on a build folder seeded with the 1.2 release build, and again in a rebuild from an empty folder in two sittings (b2757b3, b674a9b), so not one run |
| 1.3.1 | core reset state fix, first part | v1.3.1 | not signed off: three sittings on a build folder filled by hand, two own checks mended and run again by hand |
| 1.3.2 | core reset state fix, both parts | v1.3.2 | signed off: one run of 37160db from an empty folder, SIGNOFF PASS at both levels, every own check passing |
| 1.4 | slice area, on the 1.3.2 top | v1.4 | SIGNOFF PASS at both levels in a release run of three sittings on one folder started empty (db59877, db59877, 3dc436a), so not one run; two own targets missed |

CHANGES.rst describes each release, and runs/closure.rst records every
release run.

## Targets and results

Figures of release 1.4, from the third sitting of its release run
(3dc436a), with the top's constraints of then, which gave setup at the
slices' clock pins no uncertainty (see Status). Figures that rest on the
memories' typical-only views are estimates.

| target | specification | result | source |
|---|---|---|---|
| core clock | 1.0752 GHz (0.930 ns), every corner and mode | slice setup +13.5 ps (SS), hold +11.3 ps (FF); top setup +11.7 ps (SS), hold +3.8 ps (FF), the same in the top's sign-off with the slices' clock pins' 28 ps (runs/closure.rst, Setup uncertainty at the slices' clock pins) (estimates where a memory is on the path) | signoff `slack` |
| latency, last input beat to zero-delay output | at most 49 cycles | 45 (DL), 48 (UL) | bench `workload`, doc/performance.rst |
| output interval | 35 cycles | 35 | bench `workload` |
| testbench | every listed run passes | slice 12 of 12, top 12 of 12, at RTL and gate level | signoff `bench`, `gatesim` |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.5% and 99.1% | signoff `coverage` |
| mutants | 85% of all, 70% of control | slice 30 of 30 and 18 of 20, top 28 of 30 and 16 of 20; survivors in tests/cases/README.rst | signoff `mutants` |
| faults planted by sign-off | each caught | top 3 of 3; the 1.4 slice plants none (its RTL is the 1.2 slice's, whose fault CI plants) | signoff `faults` |
| synthesized cells | about 115,000 in all; top at most 45,000 | 31,746 a slice and 28,604 at the top (151,301 in all), with 54 macros | signoff `size` |
| outlines | slice die at most 19,990 um2, top die at most 132,750 um2 | slice 19,987 um2, top 132,748 um2 | signoff `goals` |
| slice utilization | 54% | 52.01% routed with spares, 51.59% without (1.2 slice: 55.81%) | `make own-checks-slice14` |
| channels between slices | at most 12 um | 9.83 to 10.26 um | `make own-checks-14` |
| withdrawn 256x128 memory | in no netlist or layout | in none | `make own-checks-slice14`, `make own-checks-14` |
| SLVT share | at most 25% of cells | slice 5.27%, top 0.92% | `make own-checks-slice14`, `make own-checks-14` |
| scan | every chain shifts | slice 4 of 4 chains (2,125 flops), top 20 of 20 (12,557 flops) | `make own-checks-slice14`, `make own-checks-14` |
| control outputs after reset | none unknown in four-state simulation | 0 unknown samples; the DR-1 fault put back is caught | tests/reset_x, in CI |
| static IR drop | 0.8% slice, 1.7% top, 2.5% both levels | slice 0.48%, top 1.24%, both levels 1.677% VDD and 1.643% VSS | signoff `ir`, `make own-checks-14` |
| idle power | at most 15% of full load | 8.38% (TT, memories left out, an estimate) | `make own-checks-14` |
| clock tree | slew 60 ps at TT, port registers within 46.5 ps of the mean | slice 26.1 ps and 22.7 ps; top 52.6 ps (at `eco_spare_g17_flop0`) and 33.1 ps | signoff `clocks` |
| slew | 0.25 ns | slice 0.198 ns, top 0.2405 ns | signoff `electrical` |
| flat timing | measured | func setup +5.6 ps at SS, hold +4.8 ps at FF | `make own-checks-14` |
| top unchanged | the 1.3.2 top with only the slice replaced | `frozen` 28 of 28 against the 1.3.2 final DEF (cells added, removed, moved, resized and nets rerouted 0); GDS against 1.3.2: 0 of 218 cells differ, the slice not counted | signoff `frozen`, `make compare-gds-14` |
| slice views | the 1.4 slice's clock arrivals within 3 ps of 1.2's and no FF hold value above 1.2's (the project's own targets) | mean +1.5 ps (SS) and +1.2 ps (FF), earliest -0.4 and -0.8 ps, but latest **+10.4 ps (SS) and +11.0 ps (FF)** and **77 of 312** hold values above 1.2's (missed, signoff/pending); the abstract is 1.2's byte for byte | `make compare-slice-views` |
| frozen levels | the 1.2 slice and top, the 0xCE02 top and the 1.3.2 top rebuild as released | their GDS match the release digests | `make check-base-gds-132` |
| DRC, LVS, routing | sign-off | pass at both levels | signoff `drc`, `lvs`, `routing` |
| hand-off | views of the 1.4 slice and top, read back | 18 views read back; 19 bad cases each fail | `make handoff`, `make test-handoff` |

## Open

- Of the tops, only 1.4 has been signed off with the corrected
  constraints, in which setup at the slices' clock pins carries the
  clock's 28 ps of uncertainty (see Status), and not in one release run;
  the 1.2 and 0xCE02 tops were not run. The 1.3.2 top's run failed only `levels`, for
  want of the 1.2 slice's own run in that folder, with setup +11.7 ps at
  SS, as before; it also wrote a power of 22.447 mW against the 1.3.2
  release's 281.824 mW, not traced. The other figures in this README are
  those of the earlier constraints. An estimate on the rebuilt 1.2 top
  after its detailed route and ECO, with that stage's extraction and
  before its touch-up, puts the slice inputs' worst setup slack at
  +246.7 ps with the correction (+274.7 ps without) and none of them
  under 28 ps, with the worst path inside the top at -2.0 ps either way
  (runs/closure.rst, Setup uncertainty at the slices' clock pins); the
  final tops were not timed with it. The released tops were placed and routed
  with no setup uncertainty at those pins, and their layout stages keep
  that so that they rebuild as released.
- Release 1.4 misses two of the project's own targets against the 1.2
  slice (signoff/pending): the latest register clock arrival is +10.4 ps
  at SS and +11.0 ps at FF against 3 ps, on `result_data` flops whose
  clock trunk the router laid partly on M2 and M3 where 1.2 used M5, and
  77 of 312 FF hold values are above 1.2's. The 1.4 top's sign-off and
  flat timing pass with them. Its release run was three sittings and a
  fourth step on one folder, not one run.
- The new flop of the core reset state fix (`eco_spare_g17_flop0`) has a
  clock slew of 52.6 ps at TT against 60 ps, on a leaf whose worst slew at
  SS went from 24.4 ps to 59.4 ps (`make fix-paths` on the development
  build, the same layout). A nearer free-running leaf was not tried.
- The power-up case (both resets low, `ring_clk` running and `core_clk`
  not yet started) is simulated on the RTL only (`tests/power_up`), with
  the core's reset synchronizer set at time 0 so that the RTL's
  edge-triggered resets act as silicon's level ones.
- Mutants that no port or register shows survive (tests/cases/README.rst).

## Using it

Tools needed on the machine: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD with `sta`, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 (and a
Python with KLayout's module in `PYTHON_EXE`, which CI installs if missing),
and
OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`, which the kit
set-up copies under build/ without the withdrawn memory.

The test command, which CI runs through `.ci/run`, is:

    make ci

It builds the kit copy and both netlists, lists the top's output drivers,
shows the output-driver, unit-count and slice-area checks failing on
their bad inputs, shows the 1.2 top's layout constraints written from the
sign-off constraints with one line changed and their generator refusing
its two bad inputs (`make test-pnr-sdc`), runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, on the 1.4 slice, on
the patched design of revision 0xCE02 and on the fixed design of 1.3.2
(with `faults` at every level but the 1.4 slice), takes the 1.2 and 1.4 slices
through placement, runs `signoff run --early` on each level and on the
placed 1.4 slice, holds both placed slices to their floorplan and
scan-chain targets (the 1.4 slice's utilization under 54%) and shows that
check failing on its bad inputs, shows the spare check failing on its bad
inputs on the placed slice (also with used spares listed), shows the GDS
comparison of a metal-only change and the check of the 1.2 GDS digests
failing on their bad inputs, runs the four-state reset check on
the RTL and on a copy with the DR-1 fault put back, and runs the power-up
case on the fixed sources and on the 0xCE02 sources, which fail it. CI
passed in 620 s on the landing of cb2301f.

Other targets: `make synth`, `make pnr` (both levels through placement and
the slice views), `make slice-final` and `make core-final` (GDS, and a GDS
picture and a floorplan picture of each level), `make check-floorplan`,
`make early`, the own
checks (`make checks-slice`, `make checks-core`, `make scan-shift-slice`,
`make scan-shift-core`, `make flat-timing`, `make idle-power`) and their
bad-input tests (`make test-checks`, `make test-floorplan`,
`make test-scan-shift`, `make test-analysis`, `make test-output-drivers`,
`make test-unit-cells`, `make test-pnr-sdc`, `make test-hold-buffers`, `make test-spares`,
`make test-gds-compare`, `make test-handoff`), `make compare-gds
RELEASED=... NEW=...` (the GDS comparison of a metal-only change,
doc/integration.rst), `make handoff` (the views for chip integration,
with a manifest, into build/handoff), `make hold-buffers` and
`make unit-cells`. `make signoff` builds release 1.3.2: it rebuilds the
1.2 slice, the 1.2 top and the 0xCE02 top from a clean checkout and holds
their GDS to their releases' digests (`make check-base-gds-13`), signs off
the slice with `--record` beside the top's stages and runs its own checks
(`make checks-slice`, `make scan-shift-slice`), builds the fixed top on the
0xCE02 top and signs it off with `--record`, and then runs its own checks,
the GDS comparison against the 0xCE02 top, `make handoff` and `make
test-handoff` (the slice and the fixed top, into build/handoff132), and
the bad-input tests that need sign-off runs, side by side. It does not run
the 1.2 and 0xCE02 tops' own sign-off again (`make signoff-core`, `make
signoff-core-eco` do). From an empty folder it takes six to seven
hours, most of it the 1.2 top. `make signoff-14` builds release 1.4 in
the same way: the 1.4 slice beside the 1.2, 0xCE02 and 1.3.2 tops, whose
GDS it holds to their releases' digests (`make check-base-gds-132`), then
the 1.4 top on the 1.3.2 top, its sign-off with `--record`, its own
checks, the GDS comparison against the 1.3.2 top, the bad-input tests and
the hand-off into build/handoff14.

Core reset state fix alone: `make fix-src` (the fixed copy of the 0xCE02
sources in build/fix/src), `make fix-synth`, `make core-fix-final` (the
fixed top in build/core_fix, with a GDS picture and a picture of the
change), `make signoff-core-fix`, `make own-checks-fix`, `make
compare-gds-fix` and `make fix-paths` (the change's paths at SS and FF
from its sign-off run).

Release 1.4 alone: `make slice14` (the 1.4 slice in build/slice14, with
its views and pictures), `make signoff-slice14`, `make slice14-area`,
`make compare-slice-views`, `make check-slice14-inputs`, `make
own-checks-slice14`, `make check-floorplan-slice14`, `make core14-final`
(the 1.4 top in build/core14), `make signoff-core14`, `make
own-checks-14`, `make compare-gds-14`, `make check-base-gds-132`, and the
bad-input tests `make test-slice-area`, `make test-compare-slice-views`,
`make test-slice14-inputs`, `make test-base-gds-13`, `make
test-base-gds-132`, `make test-compare-gds-14` and `make
test-own-checks-14`.

Revision 0xCE02 alone: `make eco-src` (the patched copy of the sources in
build/eco/src), `make eco-synth` (its synthesis), `make core-eco-ce02` and
`make core-eco-ce02-final` (the revised top in build/core_eco, with a GDS
picture and a picture of the change), `make signoff-core-eco`, `make
own-checks-eco`, and `make eco-paths` (the change's paths at SS and FF in
both tops, from their sign-off runs).

A stage is redone only when the content of its inputs changes, because
each stage depends on a stamp under `build/stamps/` with the SHA-256 of its
input files, its command and the stamp of the stage before. A fresh
checkout over a kept build folder therefore redoes nothing, `make -n` shows
what a run would redo.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog: package, wrappers, slice and top units |
| tb/ | testbench, and behavioural models of the memory macros |
| model/ | reference model and the case generator |
| tests/ | generated bench cases, the reset check, the withdrawn-memory case |
| constraints/ | SDC by level and mode |
| flow/ | kit set-up, synthesis, floorplan, power grid, placement, views |
| eco/ | revision 0xCE02 and the core reset state fix: the RTL and bench patches, the changes on the 1.2 and 0xCE02 layouts, their checks, the 1.2 GDS digests |
| area/ | release 1.4: the slice's flow variant and its patch, the 1.2 flops' places and inputs' hold slack, the 1.4 top, their checks, the 1.3 and 1.3.2 GDS digests |
| signoff/ | sign-off configurations, locked limits, pending items |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout pictures (core_eco_change.png: the change of revision 0xCE02) |
