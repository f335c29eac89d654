# Channel-emulation core

The channel-emulation core of a massive-MIMO channel emulator ASIC. It
applies an 8-tap fading channel to each of the 64 links between 16
base-station ports and 4 user ports at 30.72 MS/s, one direction at a
time, with the uplink matrix the transpose of the downlink one. It is
built on ASAP7 at 1.0752 GHz as four hardened slices (`emulator_slice`,
eight 256x64 delay-line memories and four 64x64 coefficient banks each)
under a top level (`emulator_core`, six 128x64 snapshot banks), 54 macros
in all.

![Routed core](runs/core_route.png)

The slice is **signed off**: `SIGNOFF PASS slice: 28 passed` on the slice
of the flow of commit 2f0a318 (runs/closure.rst, runs/signoff.csv). The
top is **not signed off** yet. Its closure run (floorplan on the final
slice views, snapshot banks spread along the north band, registered needs,
resets and outputs) is in progress, so the core figures below are still
those of the first full pass (flow of f4eaa9f, runs/route.rst). The
picture is the top of that pass. RTL freeze was declared on f1cd625; the
RTL has since changed only for reasons given in the review of the first
full pass (doc/design_review.rst, R-1, R-2 and R-9) and one failing bench
case (short_reset).

## Targets and results

Slice figures come from the sign-off run of the slice of flow 2f0a318 and
the own checks on the same database. Core figures come from the first full
pass (core flow f4eaa9f, RTL f1cd625), until its closure run is recorded.
Bench, coverage and mutant figures come from CI on 2dbcf46. Figures that
rest on the memories' typical-only views are estimates.

| target | specification | result | source |
|---|---|---|---|
| core clock | 1.0752 GHz (0.930 ns) | slice: setup +17.2 ps, hold +11.2 ps, worst over SS, TT and FF (estimate, pass); core (first pass): setup -297 ps (SS) and hold -350 ps in shift mode (miss) | signoff `slack`, runs/closure.rst, runs/route.rst |
| latency, last input beat to zero-delay output | at most 49 cycles | 45 (DL), 48 (UL) | bench `workload`, `FIGURE latency_cycles 48`; doc/performance.rst |
| output interval | 35 cycles | 35 | bench `workload`, `FIGURE sample_interval_cycles 35` |
| bench | every run passes | 12 of 12 listed runs at both levels, and the hand-run case short_reset | `signoff run --only lock,design,bench`, in CI |
| coverage | 90% lines and branches | core 99.5% / 99.1%, slice 100% / 100% | `signoff run --only coverage`, in CI |
| mutants | 26 of 30, 14 of 20 | core 28 of 30 and 16 of 20, slice 30 of 30 and 18 of 20; survivors listed in tests/cases/README.rst | `signoff run --only mutants`, in CI |
| synthesized cells | first estimate about 115,000 (25,000 a slice, 15,000 top); planned size corrected to synthesis, top at most 45,000 | 30,544 a slice and 28,534 at the top, 150,710 in all, with 54 macros | `make synth`, doc/specification.rst (Planned size) |
| slice utilization | 54% (standard cells with taps, and macros, over the core) | 54.69% at placement, 55.48% routed (99.90 x 197.91 um core) | `make checks-slice`, `FIGURE slice_utilization_pct` |
| outlines | slice die at most 19,990 um2, core die at most 132,750 um2 | slice 19,987 um2 (pass) | signoff `goals` |
| channels between slices | at most 12 um | 9.83 to 10.26 um (first pass) | `make checks-core` |
| withdrawn 256x128 memory | in no netlist or layout | in none at the slice (`FIGURE withdrawn_macro_files 0`) | `make checks-slice`, `make check-withdrawn` |
| SLVT share | at most 25% of cells | slice 2.93% | `make checks-slice`, `FIGURE slvt_share_pct` |
| scan | every chain shifts | slice 4 of 4 chains (2,125 flops) on the routed netlist | `make scan-shift-slice` |
| no unknown control output after reset | four-state simulation | 0 unknown samples, and the DR-1 fault put back is caught | tests/reset_x, in CI |
| static IR drop | 0.8% slice, 1.7% top, 2.5% together | slice 0.43% VDD and 0.48% VSS (pass); top of the first pass 1.479% and 1.552% | signoff `ir` |
| idle power | at most 15% of full load | 7.16% on the first pass's netlists (TT, memories left out as estimates) | `make idle-power`, doc/performance.rst |
| DRC, LVS, routing | sign-off | slice: pass, 0 routing violations | signoff `drc`, `lvs`, `routing` |

## Status

Closed:
- Specification (doc/specification.rst, with the planned size by unit),
  interface with every case where requests meet and the bench run that
  shows it (doc/interface.rst), integration notes (doc/integration.rst),
  measured performance (doc/performance.rst) and the design review with
  the faults of the first full pass (doc/design_review.rst).
- Bit-exact reference model (model/), the self-checking testbench
  (tb/emulator_core_tb.sv, twelve listed runs and the hand-run case
  short_reset), and a four-state reset check in Icarus (tests/reset_x),
  shown to fail on the DR-1 fault.
- The slice: `SIGNOFF PASS`, with its own checks passing on the same
  database.
- A post-route ECO stage in the routing session, with routed timing on
  extracted wires (runs/closure.rst).
- Builds by content: every stage depends on a stamp of its inputs' content
  (`make test-stamps`).
- Hand-off views with a manifest and read-back checks (`make handoff`,
  `make test-handoff`), and the breakdown of the top's hold buffers by
  endpoint class (`make hold-buffers`).

Open (every sign-off miss is listed in signoff/pending with its figure):
- The top's closure run. Its flow now spreads the snapshot bank pairs
  along the north band, stitches scan chains clock group by clock group,
  lets hold repair use the kit's HB delay cells (721 and 818 hold cells at
  the tree stage of two runs of this pass, against 3,477) and no longer checks scan_en's ring_clk budget
  against core_clk flops in shift mode. Until it is recorded, the core
  rows of signoff/pending stand with the first pass's figures.
- Flat timing, the IR split and the idle ratio on the closure netlists.
- Surviving mutants that no port or register shows (tests/cases/README.rst).
- Release 1.0 waits for the closure of the top.

## Using it

Tools needed on the machine: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD with `sta`, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, GNU make and Python 3, and
OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`, which the kit
set-up copies under build/ without the withdrawn memory.

The test command, which CI runs through `.ci/run`, is:

    make ci

It builds the kit copy and both netlists, lists the top's output drivers,
shows the output-driver, unit-count and stage-stamp checks failing on
their bad inputs, runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, takes the slice
through placement, runs `signoff run --early` on each level, holds the
placed slice to its floorplan and scan-chain targets and shows that check
failing on its bad inputs, and runs the four-state reset check on the RTL
and on a copy with the DR-1 fault put back.

Other targets: `make synth`, `make pnr` (both levels through placement and
the slice views), `make slice-final` and `make core-final` (GDS and a
picture of each level), `make check-floorplan`, `make early`, the own
checks (`make checks-slice`, `make checks-core`, `make scan-shift-slice`,
`make scan-shift-core`, `make flat-timing`, `make idle-power`) and their
bad-input tests (`make test-checks`, `make test-floorplan`,
`make test-scan-shift`, `make test-analysis`, `make test-output-drivers`,
`make test-unit-cells`, `make test-stamps`, `make test-hold-buffers`,
`make test-handoff`), `make handoff` (the views for chip integration,
with a manifest, into build/handoff), `make hold-buffers` and
`make unit-cells`. `make signoff` rebuilds both
levels from a clean checkout to GDS, runs `signoff run` on each with
`--record`, and then the own checks. It takes several hours.

A stage is redone only when the content of its inputs changes, because
each stage depends on a stamp under `build/stamps/` with the SHA-256 of its
input files, its command and the stamp of the stage before. A fresh
checkout over a kept build folder therefore redoes nothing, `make -n` shows
what a run would redo, and `make test-stamps` shows this with stub tools.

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
