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

Release 1.3.2 (CHANGES.rst) is the current design: revision 0xCE02 with
the core reset state fix. In 1.2 and 0xCE02 the flag that carries the
core's reset state to the register ring was a plain `core_clk` register
that cleared one cycle after the sweep, so a core reset was not seen by the
ring while `core_clk` was stopped or not yet running, nor while `ring_clk`
was stopped with a register access outstanding, which left the ring BUSY
until a ring reset. The fix is a second metal-only change, on the routed
0xCE02 top: a spare flop that the core synchronizer sets without a clock
edge feeds the ring's synchronizer and clears after the sweep only once the
ring side's view of it, taken back into `core_clk` by two spare flops, has
been seen set, and an answer with CORE_RESET never sets BUSY
(doc/specification.rst, Core reset alone; doc/integration.rst, Core reset
state fix). The RTL and bench change is `eco/core_held.patch` on the
0xCE02 copy of the sources, IDENTIFICATION still reads 0xCE02, and the
ring run checks both cases. **Release 1.3.2 is not signed off.** Its
release run is `make signoff` on a clean checkout of 68f7346 with an empty
build folder, started at 02:31 UTC on 2026-12-27. When this was written it
had given `SIGNOFF PASS slice: 29 passed`, rebuilt the 1.2 top, the 0xCE02
top and the fixed top from empty, and passed `check-base-gds-13` (the 1.2
slice and top and the 0xCE02 top match their releases' GDS digests), and
`SIGNOFF PASS core_fix: 31 passed` (09:04 UTC); the own checks were still
running. The own check
of idle power is expected to fail there, as it did on the development
build (`read_vcd ... Error: stoll`), which 2a5c4cb mends after that
commit, so this run cannot sign off the release as a whole
(signoff/pending; runs/closure.rst, Release 1.3.2). Release
1.3.1 (tag v1.3.1) carried the fix without the synchronizer back into
`core_clk`; it is **not signed off** either, since its release run was
made in three sittings on a build folder filled by hand, with two failed
steps mended and run again by hand (CHANGES.rst, 1.3.1).

Release 1.3 (CHANGES.rst, tag v1.3) is revision 0xCE02: a sticky
SWITCH_OVERRUN flag in STATUS bit 7 for a direction request that changes
while a switch is under way, and IDENTIFICATION 0xCE02 (doc/interface.rst,
Switch overrun). It is a metal-only change on the signed-off 1.2 layout:
the 1.2 design stays frozen and make rebuilds it, the RTL and bench change
is a patch in `eco/` that make applies to a copy, and a script on the 1.2
routed top connects 16 spare cells and routes the changed nets on M2 to M4
alone (doc/integration.rst, Metal-only change). Its sign-off commit is
33e23fd. The release run was `make signoff` on a fresh clone of that
commit, with its build folder seeded by a copy of the 1.2 release build, so
that the 1.2 stages were kept by their content stamps and the revised top
was built from the 1.2 database (2026-12-25, 20:58 to 23:02 UTC;
runs/closure.rst, Revision 0xCE02). **All three levels are signed off**:
`SIGNOFF PASS slice: 28 passed`, `SIGNOFF PASS core: 29 passed` (the 1.2
top) and `SIGNOFF PASS core_eco: 30 passed` (the revised top,
signoff/core_eco.toml), with `lock` compared and passing at each; every own
check passes on the same build, on the 1.2 top and on the revised top. A
second clone of b2757b3 rebuilt both 1.2 levels from an empty build folder
(19:56 to 23:01), and their GDS match the per-layer digests of the 1.2
release (`make check-base-gds`). Release 1.2 (tag v1.2, commit abc01f3)
added the spare cells; 1.1 (tag v1.1) signed off both levels without them;
1.0 (tag v1.0) signed off the slice only; their figures are kept in
CHANGES.rst. RTL freeze was declared on f1cd625; the 1.2 RTL has since
changed only for reasons given in the review of the first full pass
(doc/design_review.rst, R-1, R-2 and R-9) and one failing bench case
(short_reset).

Release 1.4 (in development, not yet released) recovers the slice's
area: the 1.2 slice is 55.81% routed with its spares against the
specification's 54%. The 1.4 slice is a variant of the slice flow
(`area/`) on the same outline, pins and abstract, with the half and
two-thirds drive cells allowed in synthesis, its flops held at their 1.2
places and its inputs' hold kept near 1.2's; the 1.4 top is the 1.3 routed
top, unchanged, with the 1.4 slice's views and GDS (doc/specification.rst,
Slice area; runs/closure.rst, Release 1.4). Its figures below come from
development runs of the flow of commit 4d3c86e (attempt 4) on the kept 1.2
and 1.3 build, not from a release run, and no release run has been made
(`make signoff-14`). Its top is the 0xCE02 top without the core reset
state fix, so it has to move onto the fixed top before it can be
released.

### Release 1.3.2

Release-run figures are those of the run of 68f7346 up to the time of
writing; the rest come from the development build, the same flow on the
kept 0xCE02 top of the last session, and are marked so (runs/closure.rst,
Release 1.3.2). The targets of the fixed top are those of 1.3.1 with the
case of a core reset while `ring_clk` is stopped.

| target | specification | result | source |
|---|---|---|---|
| sign-off of the fixed top | SIGNOFF PASS under the top's limits, with the fixed RTL as design and its synthesis as `files.synth` | release run: `SIGNOFF PASS core_fix: 31 passed; not applicable: antenna, rebuilt, record` (figures recorded in runs/signoff.csv). Development build: 31 checks passed, `record` failed (excepted endpoints 4,610 against the 4,606 recorded for 1.3.1; the release run records with `--record`) | `make signoff-core-fix` |
| metal only, on the 0xCE02 top | no cell added, removed, moved or resized; M5 and above held | development build: `frozen` 16 of 16; cells added, removed, moved and resized 0; 24 nets routed; 10 spares used (g4 and g17; 26 with 0xCE02's) | signoff `frozen`, `make core-fix-final` |
| core reset with `core_clk` stopped | POLL and WRITE answered with CORE_RESET alone, the WRITE not performed | development build: `ring` passes; the ring side fed from the sweep flag again fails it | signoff `bench`, `faults` |
| core reset with `ring_clk` stopped | a WRITE or READ outstanding, or a READ's data held, is dropped; within 20 POLLs of the restart an answer without BUSY or CORE_RESET, none with READ_VALID, and the next access works | development build: `ring` passes in modes 1 to 3; the 1.3.1 flag planted fails it with `ring: BUSY with no access outstanding` | signoff `bench`, `faults` |
| timing of the fixed top | setup and hold not negative at every corner and mode | development build: setup +11.7 ps at SS, hold +4.2 ps at FF (1.3.1: +11.7, +4.7); electrical 19 of 19 | signoff `slack`, `electrical` |
| slice | SIGNOFF PASS | `SIGNOFF PASS slice: 29 passed` (release run) | `make signoff-slice` |
| rebuilt frozen levels | 1.2 slice and top and the 0xCE02 top as released | release run: `check-base-gds-13: PASS, slice and core match release 1.2, core_eco matches release 1.3`, built from an empty folder | `make check-base-gds-13` |
| GDS against 0xCE02 | only M1 (V1 enclosures), M2 to M4 and V1 to V3 changed | development build: PASS, 0 of 222 cells differ; changed layers M1, M2, V1, V2, M3, V3, M4 | `make compare-gds-fix` |
| own checks of the fixed top | as for 0xCE02 | development build at 68f7346: layout (spares 26 used in 4 groups), flat timing (func setup +2.0 ps at SS, hold +4.8 ps at FF), scan 20 of 20 chains, IR of both levels 1.722% and 1.646% pass; idle power **failed** (`read_vcd ... Error: stoll`), and passes at 2a5c4cb with 7.04% | `make own-checks-fix` |
| hand-off | views of the slice and the fixed top, read back | release run: still running when written | `make handoff`, `make test-handoff` |

### Release 1.4 (development)

| target | specification | development result | source |
|---|---|---|---|
| slice utilization | at most 54.0%, routed, spares included | **met**: 52.01% (51.59% without spares), 3,729.1 um2 of standard cells against 4,122.2 | `make slice14-area`, signoff `goals` (`utilisation_pct`) |
| sign-off of the 1.4 slice | SIGNOFF PASS, setup at SS at least +10 ps | `SIGNOFF PASS slice14: 28 passed`, setup +13.5 ps at SS, hold +11.3 ps at FF, DRC 0 | `make signoff-slice14` |
| abstract | the 1.2 LEF, shape for shape | byte for byte the same | `make core14` (fails otherwise) |
| register clock arrival against 1.2 | mean, earliest and latest within 3 ps at SS and FF | mean +1.5 / +1.2 ps, earliest -0.4 / -0.8 ps, **latest +10.4 / +11.0 ps (missed)** | `make compare-slice-views` |
| FF hold arcs against 1.2 | none larger | **77 of 312 values larger, worst +47.0 ps at sample_data[8] (missed)** | `make compare-slice-views` |
| SLVT, IR, scan, spares | SLVT at most 25%, IR within 0.8%, 4 of 4 chains of 1.2's lengths, 1.2's spare groups | SLVT 5.27%, IR 0.479%, 4 of 4 chains of 531, 531, 531 and 532 flops, 33 groups within 1 um of 1.2's with 1.2's 13 masters and counts, farthest row point 16.3 um | `make own-checks-slice14`, signoff `ir` |
| 1.4 top | SIGNOFF PASS on the 1.3 routed top, frozen in every item and layer | `SIGNOFF PASS core14: 30 passed`; `frozen` 28 of 28 with cells added, removed, moved and resized and nets rerouted all 0; setup +11.7 ps at SS, hold +4.8 ps at FF (1.3: +11.7, +4.7); IR 1.244%; DRC 0; `levels` on the 1.4 slice's own run | `make signoff-core14` |
| own checks of the 1.4 top | as for 1.3 | flat timing func setup +2.1 ps at SS (1.3: +6.4), hold +23.2 ps at SS and +5.8 ps at FF; IR of both levels 1.677% VDD and 1.643% VSS (2.5%); idle ratio 8.37% (load 63.2 mW, idle 5.3 mW; 1.3: 7.03%); scan 20 of 20 chains; SLVT 0.92%; channels 9.83 to 10.26 um; spares 16 used, 749 unused | `make own-checks-14` |
| GDS against 1.3 | only the slice's cell definition changed | PASS, 0 of 218 other cells differ, every top layer held | `make compare-gds-14` |
| hand-off | views of the current design, read back | 18 views, 19 bad cases caught | `make handoff`, `make test-handoff` |

## Targets and results

Every figure of the first table comes from the release run of 1.2 (commit
abc01f3; sign-off records of that run in CHANGES.rst and runs/closure.rst,
Release 1.2 run), and the 1.3 release run gave the same figures at the
slice and the 1.2 top (runs/signoff.csv unchanged for both, own checks
alike). Figures that rest on the
memories' typical-only views are estimates.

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

### Revision 0xCE02 (release 1.3)

The targets of the revised top are its own (signoff/core_eco.toml and
this table); the limits of the locked files apply to it unchanged. Every
figure comes from the 1.3 release run of 33e23fd (runs/closure.rst,
Revision 0xCE02), except the rebuild from an empty folder, which is the
b2757b3 clone's.

| target | specification | result | source |
|---|---|---|---|
| sign-off of the revised top | SIGNOFF PASS under the top's limits, with the patched RTL as design and its resynthesis as `files.synth` | `SIGNOFF PASS core_eco: 30 passed`; `equiv` 6 of 6 against the resynthesised patched RTL | `make signoff-core-eco` |
| metal only | no cell added, removed, moved or resized; placement, base layers, ports, pins, pin order and outline kept; M5 to M9 and V4 to V8 held | `frozen` 16 of 16; cells added, removed, moved and resized 0; 33 nets routed | signoff `frozen` |
| GDS against 1.2 | base layers, power grid and M5 and above identical; the changed layers listed | PASS; changed layers M1 (only within 5 nm of 96 added or removed V1), M2, V1, V2, M3, V3, M4; 0 of 222 cell definitions differ | `make compare-gds` |
| slice and rebuilt 1.2 GDS | identical to 1.2 | slice and 1.2 top match the 1.2 release digests, on the seeded release build and on the rebuild from an empty folder | `make check-base-gds` |
| timing of the revised top | setup and hold not negative at every corner and mode | setup +11.7 ps (SS), hold +4.7 ps (FF); new paths: flag flop D hold +11.7 ps at FF (from the register file's reset), read result bit 7 hold +33.2 ps at FF, setup of the new paths at least +343 ps at SS | signoff `slack`, `make eco-paths` |
| clock leaf with two more sinks | sign-off | clknet_leaf_22_clknet_region_1_0: 16 to 18 sinks, arrival 532.2 to 533.3 ps at SS (1.2: 531.4 to 532.3), worst slew 24.4 ps (23.1) | `make eco-paths` |
| function | bench, gate-level simulation, coverage, mutants | 12 listed runs pass, `overrun` among them; gatesim pass; coverage 99.5% lines and 99.1% branches; mutants 28 of 30 and 16 of 20 | signoff `bench`, `gatesim`, `coverage`, `mutants` |
| latency and interval | 48 cycles and 35, unchanged | 48 and 35 | bench `workload` on the patched design |
| own checks of the revised top | as for 1.2 | flat timing func setup +6.4 ps SS, hold +23.9 ps SS and +5.5 ps FF; IR of both levels 1.72% VDD and 1.65% VSS (2.5%); idle ratio 7.03%; scan shift 20 of 20 chains; SLVT 0.92%; channels 9.83 to 10.26 um; no withdrawn memory; spares 16 used in 2 groups, 749 unused (2.16%), farthest row point 28.1 um | `make own-checks-eco` |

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
- Both levels signed off in the release runs of 1.1, 1.2 and 1.3, by the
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
- Revision 0xCE02 (release 1.3): the patch in `eco/` with the bench run
  `overrun`, the scripted change on the 1.2 routed top (`make
  core-eco-ce02`), its sign-off configuration with the `[frozen]` table,
  the GDS comparison with M5 and above held, the per-layer digests of the
  1.2 release GDS, and the own checks of the revised top, the spare check
  counting the used spares, and the drop of both levels added per rail
  (`make own-checks-eco`), with their bad inputs in CI where they need no
  sign-off run (`make test-spares-used`, `make test-base-gds`,
  `make test-gds-compare`, `make test-eco-route`).

- Release 1.3.2, the core reset state fix on revision 0xCE02: the patch
  `eco/core_held.patch` on the 0xCE02 copy, the ring run with operations
  0x24 (the core clock stopped before a core reset) and 0x25 (the ring
  clock stopped with an access outstanding), the scripted change
  on the routed 0xCE02 top (`make core-fix-final`), its sign-off
  configuration (signoff/core_fix.toml, `[frozen]` from the 0xCE02 top),
  the GDS comparison against 0xCE02 (`make compare-gds-fix`) and its own
  checks (`make own-checks-fix`).
- Faults planted by sign-off at every level (`[[fault]]`, tests/cases/faults):
  the rounding units' reset taken from the synchronizer again fails
  `conflicts`, whose short core resets now stand at 38 to 41 cycles after
  a slot's admission, and on the fixed top the ring side fed from the
  sweep flag again, or the flag cleared without waiting for the ring
  side's view of it, fails `ring`.

- Release 1.4 in development: the slice's area by class and unit
  (`make slice-area`, doc/specification.rst, Slice area), the 1.4 slice
  flow (`area/slice.mk`, `area/flow.patch`, the flops' and inputs' 1.2
  figures in `area/`), its sign-off configuration with the utilization
  and setup goals (signoff/slice14.toml), the comparison of its clock
  arrivals and hold arcs with 1.2's (`make compare-slice-views`), the 1.4
  top built from the 1.3 routed top with its `[frozen]` table
  (signoff/core14.toml, `make core14`), the digests of the 1.3 top's GDS
  (`area/base_1.3_core.digests`, `make check-base-gds-13`), the GDS
  comparison of the 1.3 and 1.4 tops (`make compare-gds-14`), the own
  checks of both 1.4 levels (`make own-checks-slice14`, `make
  own-checks-14`) and their bad inputs, and `make signoff-14` around
  them (below).

Open:
- Release 1.3.2 is not signed off. Its release run of 68f7346 had not
  ended when this was written, and its idle-power own check is expected to
  fail there; the mend (2a5c4cb) came after the release commit, and no
  second release run was made (signoff/pending).
- The 1.2 and 0xCE02 tops were not signed off again with the new
  `conflicts` case and testbench: their bench, coverage, mutants and faults
  checks pass on RTL in CI, and their gate-level simulation was not run.
- The power-up case of the core reset state fault (both resets low,
  `ring_clk` running and `core_clk` not yet started) is not simulated; the
  bench starts `core_clk` at time 0, and only the stopped-clock case is
  run.
- Release 1.4 has no release run yet: every 1.4 figure above comes from
  development runs on the kept build of the last session, and v1.4 is not
  tagged. Its top is still the 0xCE02 top without the core reset state
  fix, and its work is deferred.
- The 1.4 slice misses two of its own targets (signoff/pending): its
  latest register clock arrival is 10.4 ps (SS) and 11.0 ps (FF) later than
  1.2's, against 3 ps, and 77 of its 312 FF hold values are above 1.2's
  (worst +47.0 ps at sample_data[8]). The 1.4 top's sign-off and flat
  timing judge their effect at the top (runs/closure.rst, Release 1.4).
- The 1.3 release run kept the 1.2 stages of a copy of the 1.2 release
  build by their content stamps, so within it the 1.2 GDS digests pass by
  construction. A second clone built everything from an empty folder in
  two sittings: `make gds` at b2757b3 (19:56 to 23:01, same 1.2 flow) and
  `make signoff` at b674a9b (23:22 to 01:11), which passed at all three
  levels with every own check, the digests and the GDS comparison, and
  left runs/signoff.csv unchanged (runs/closure.rst, Revision 0xCE02). No
  single uninterrupted run from an empty folder was made.
- Hand-off views of a release were written for 1.2 and, by the 1.3.1
  runs, for 1.3.1; 1.3 and 1.3.2 have none.
- The idle-power step of the revised top simulates the 1.2 testbench's
  workload on the revised netlists, since `idle_power.py` builds its bench
  from `tb/`; the workload is the same in both revisions.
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
shows the output-driver, unit-count and slice-area checks failing on
their bad inputs, runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, on the 1.4 slice, on
the patched design of revision 0xCE02 and on the fixed design of 1.3.2
(with `faults` at every level but the 1.4 slice), takes the 1.2 and 1.4 slices
through placement, runs `signoff run --early` on each level and on the
placed 1.4 slice, holds both placed slices to their floorplan and
scan-chain targets (the 1.4 slice's utilization under 54%) and shows that
check failing on its bad inputs, shows the spare check failing on its bad
inputs on the placed slice (also with used spares listed), shows the GDS
comparison of a metal-only change and the check of the 1.2 GDS digests
failing on their bad inputs, and runs the four-state reset check on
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
signoff-core-eco` do). From an empty folder it takes about five
hours, most of it the 1.2 top. `make signoff-14` is the sequence of the
1.4 development levels.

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
own-checks-14`, `make compare-gds-14`, and the bad-input tests `make
test-slice-area`, `make test-compare-slice-views`, `make
test-slice14-inputs`, `make test-base-gds-13`, `make test-compare-gds-14`
and `make test-own-checks-14`.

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
| area/ | release 1.4: the slice's flow variant and its patch, the 1.2 flops' places and inputs' hold slack, the 1.4 top, their checks, the 1.3 GDS digests |
| signoff/ | sign-off configurations, locked limits, pending items |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout pictures (core_eco_change.png: the change of revision 0xCE02) |
