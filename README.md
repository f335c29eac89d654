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

Floorplan of the routed top in release 1.2: the four slices and the six
snapshot banks in grey, the top's flops coloured by unit, other cells in
light grey, power straps left out (runs/README.rst gives the colours;
runs/slice_units.png is the slice).

Release 1.2 (CHANGES.rst, tag v1.2) adds spare cells at both levels for
metal-only changes. Its sign-off commit is abc01f3, and every figure below
comes from its release run: `make signoff` on a fresh clone into an empty
build folder, with the thread counts pinned in the Makefile and nothing
run by hand, in four sittings on that clone as the clone was moved to the
commits that fixed what each sitting found (2026-12-25; runs/closure.rst,
Release 1.2 run). **Both levels are signed off**: `SIGNOFF PASS slice: 28
passed` and `SIGNOFF PASS core: 29 passed`, with `lock` compared and
passing at both; every own check, the spare check included, passes on the
same build. Release 1.1 (tag v1.1, commit 076ee9f) signed off both levels
without spares; release 1.0 (tag v1.0) signed off the slice only; their
figures are kept in CHANGES.rst. RTL freeze was declared on f1cd625; the
RTL has since changed only for reasons given in the review of the first
full pass (doc/design_review.rst, R-1, R-2 and R-9) and one failing bench
case (short_reset).

## Targets and results

Every figure comes from the release run of commit abc01f3 (sign-off
records in runs/signoff.csv, own checks in the same `make signoff`;
runs/closure.rst, Release 1.2 run). Figures that rest on the memories'
typical-only views are estimates.

| target | specification | result | source |
|---|---|---|---|
| core clock | 1.0752 GHz (0.930 ns) | slice: setup +13.6 ps, hold +7.1 ps; core: setup +11.8 ps, hold +4.7 ps; worst over SS, TT and FF and both modes (estimates where a memory is on the path; pass) | signoff `slack` |
| latency, last input beat to zero-delay output | at most 49 cycles | 45 (DL), 48 (UL) | bench `workload`, `FIGURE latency_cycles 48`; doc/performance.rst |
| output interval | 35 cycles | 35 | bench `workload`, `FIGURE sample_interval_cycles 35` |
| bench | every run passes | 12 of 12 listed runs at both levels | signoff `bench` |
| gate-level simulation | sign-off | slice and core pass | signoff `gatesim` |
| coverage | 90% lines and branches | core 99.5% / 99.1%, slice 100% / 100% | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 | core 28 of 30 and 16 of 20, slice 30 of 30 and 18 of 20; survivors listed in tests/cases/README.rst | signoff `mutants` |
| synthesized cells | first estimate about 115,000 (25,000 a slice, 15,000 top); planned size corrected to synthesis, top at most 45,000 | 30,544 a slice and 28,524 at the top, with 54 macros | signoff `size`, doc/specification.rst (Planned size) |
| slice utilization | 54% (standard cells with taps, and macros, over the core) | 55.81% routed with the spares, 55.38% without (99.90 x 197.91 um core) | `make checks-slice`, `FIGURE slice_utilization_pct` |
| outlines | slice die at most 19,990 um2, core die at most 132,750 um2 | slice 19,987 um2, core 132,748 um2 | signoff `goals` |
| channels between slices | at most 12 um | 9.83 to 10.26 um | `make checks-core`, `FIGURE channel_width_max_um 10.260` |
| withdrawn 256x128 memory | in no netlist or layout | in none, at either level | `make checks-slice`, `make checks-core`, `FIGURE withdrawn_macro_files 0` |
| SLVT share | at most 25% of cells | slice 3.81%, core 0.92% | `make checks-slice`, `make checks-core`, `FIGURE slvt_share_pct` |
| scan | every chain shifts | slice 4 of 4 chains (2,125 flops), core 20 of 20 chains (12,557 flops), on the routed netlists in `make signoff` | `make scan-shift-slice`, `make scan-shift-core` |
| no unknown control output after reset | four-state simulation | 0 unknown samples, and the DR-1 fault put back is caught | tests/reset_x, in CI |
| static IR drop | 0.8% slice, 1.7% top, 2.5% together | slice 0.43% VDD and 0.48% VSS, top 1.29% and 1.17%, together 1.72% and 1.65% (pass) | signoff `ir` |
| idle power | at most 15% of full load | 7.03% (TT, gate-level workload on the sign-off netlists with their parasitics; memories left out as estimates) | `make idle-power`, `FIGURE idle_power_ratio_pct 7.03` |
| clock tree | clock slew 60 ps at TT, port registers within 46.5 ps of the mean | slice 28.3 ps and 17.9 ps (SS); core 40.5 ps and 33.2 ps (SS) (pass) | signoff `clocks` |
| slew | 0.25 ns | slice 0.201 ns, core 0.241 ns worst (pass) | signoff `electrical` |
| flat timing | measured | func setup +6.5 ps at SS, hold +23.9 ps at SS and +5.5 ps at FF, shift met (pass) | `make flat-timing` on both sign-off netlists, each slice's SPEF by instance |
| DRC, LVS, routing | sign-off | pass at both levels | signoff `drc`, `lvs`, `routing` |

## Status

Closed:
- Specification (doc/specification.rst, with the planned size by unit),
  interface with every case where requests meet and the bench run that
  shows it (doc/interface.rst), integration notes (doc/integration.rst),
  measured performance (doc/performance.rst) and the design review
  (doc/design_review.rst).
- Bit-exact reference model (model/), the self-checking testbench
  (tb/emulator_core_tb.sv, twelve listed runs and the hand-run case
  short_reset), and a four-state reset check in Icarus (tests/reset_x),
  shown to fail on the DR-1 fault.
- Both levels signed off in the release runs of 1.1 and 1.2, by the
  committed flow alone, with their own checks passing on the same build:
  the slice and the top with its ECO and touch-up stages
  (runs/closure.rst).
- Builds by content: every stage depends on a stamp of its inputs' content.
- Hand-off views with a manifest and read-back checks (`make handoff`,
  `make test-handoff`; 18 views read back and 18 bad cases caught on the
  release build of 1.2), and the breakdown of the top's hold buffers by
  endpoint class (`make hold-buffers`).
- Spare cells at both levels, signed off in release 1.2, with their own
  check (slice: 33 groups, 561 cells, 1.54%, farthest row point 16.2 um
  from a group; top: 45 groups, 765 cells, 2.21%, 28.1 um; maps
  runs/slice_spares.png and runs/core_spares.png), and the GDS comparison
  that a metal-only change will need (`make compare-gds`,
  doc/integration.rst), each shown failing on its bad inputs in CI.

Open:
- The release run of 1.2 was made in four sittings on one clone and build
  folder, moved forward to the commit that fixed what each sitting found;
  the stages kept between sittings were kept by their content stamps. No
  single uninterrupted run of abc01f3 from an empty build folder was made.
- The hand-off read-back ran at 96da563, after the sign-off commit, since
  it failed on the spare flops at abc01f3 (runs/closure.rst, Release 1.2
  run); the hand-off scripts are outside `make signoff`.
- Surviving mutants that no port or register shows (tests/cases/README.rst).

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
shows the output-driver and unit-count checks failing on
their bad inputs, runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, takes the slice
through placement, runs `signoff run --early` on each level, holds the
placed slice to its floorplan and scan-chain targets and shows that check
failing on its bad inputs, shows the spare check failing on its bad
inputs on the placed slice, shows the GDS comparison of a metal-only
change failing on its bad inputs, and runs the four-state reset check on
the RTL and on a copy with the DR-1 fault put back.

Other targets: `make synth`, `make pnr` (both levels through placement and
the slice views), `make slice-final` and `make core-final` (GDS, and a GDS
picture and a floorplan picture of each level), `make check-floorplan`,
`make early`, the own
checks (`make checks-slice`, `make checks-core`, `make scan-shift-slice`,
`make scan-shift-core`, `make flat-timing`, `make idle-power`) and their
bad-input tests (`make test-checks`, `make test-floorplan`,
`make test-scan-shift`, `make test-analysis`, `make test-output-drivers`,
`make test-unit-cells`, `make test-hold-buffers`, `make test-spares`,
`make test-gds-compare`, `make test-handoff`), `make compare-gds
RELEASED=... NEW=...` (the GDS comparison of a metal-only change,
doc/integration.rst), `make handoff` (the views for chip integration,
with a manifest, into build/handoff), `make hold-buffers` and
`make unit-cells`. `make signoff` rebuilds both
levels from a clean checkout to GDS, runs `signoff run` on each with
`--record`, and then the own checks. It takes several hours.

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
| signoff/ | sign-off configurations, locked limits, pending items |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout pictures |
