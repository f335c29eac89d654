Integration notes
=================

The core is delivered as the hard block ``emulator_core``, 465.588 by
285.12 um, with four instances of the hardened slice ``emulator_slice``
(``u_slice0`` to ``u_slice3``) inside it. The chip connects its two clocks,
two resets, the BS, user and snapshot streams, the direction strobe, the
register ring and 20 scan chains, and feeds it through a flip-chip bump
array over the block. Ports, beat layouts and registers are described in
``interface.rst`` and behaviour in ``specification.rst``. This note gives
what the chip needs on top of that, and then the slice boundary, which the
top and the slice must agree on.

Hand-off views
--------------

``make handoff`` collects the views of the current design's final layout
into ``build/handoff132/`` and reads each of them back with a tool that
uses it. Since release 1.3.1 the current design is the 1.2 slice (layout
``build/slice``, sign-off run ``build/signoff/slice``) under the top with
the core reset state fix (layout ``build/core_fix``, sign-off run
``build/signoff/core_fix``). The
make variables ``HANDOFF_SLICE``, ``HANDOFF_SLICE_SIGNOFF``,
``HANDOFF_SLICE_VIEWS``, ``HANDOFF_CORE`` and ``HANDOFF_CORE_SIGNOFF`` name
other folders, for example the 1.4 development levels, and the manifest gives the
folders that each level was read from. It builds nothing itself. It stops with a message when a final view is
missing, when the sign-off parasitics are not of the final netlist, or when
the slice views or the core GDS are older than what they come from. It
needs ``sta``, ``openroad`` and, in ``$PYTHON_EXE``, a Python with the
``klayout`` module, and runs up to four of them at once on one thread each.

============================================== ======================================== ======================================
file                                           content                                  read back by
============================================== ======================================== ======================================
``gds/emulator_core.gds``                      layout of the core, slices included      KLayout: one top cell, outline equal
                                                                                        to the DEF's die, four slices placed
``gds/emulator_slice.gds``                     layout of a slice                        KLayout: as above
``lef/emulator_slice.lef``                     abstract of a slice                      OpenROAD ``read_lef``: size, pins
                                                                                        and their shapes against the DEF
``lib/emulator_slice_{ss,tt,ff}.lib``          timing model of a slice, one a corner    ``sta``, linking the core's netlist
``netlist/emulator_{slice,core}.v``            final netlists, without taps and fill    ``sta`` ``link_design``
``spef/emulator_{slice,core}_{SS,TT,FF}.spef`` parasitics of each level and corner      ``sta`` ``read_spef``, every loaded
                                                                                        net annotated
``sdc/emulator_{slice,core}_{func,shift}.sdc`` constraints of each level and mode       ``sta`` ``read_sdc``, ``check_setup``
                                                                                        (unclocked registers only where all
                                                                                        are spare flops), a delay on every
                                                                                        port
``MANIFEST.txt``                               SHA-256 of every view, commit, read-back
============================================== ======================================== ======================================

The SPEF files are the sign-off run's extraction (OpenROAD
``extract_parasitics`` with the kit's ``rcx_patterns.rules``). ASAP7 has one
rule set, so the three corners of a level hold the same values. The memory
macros come from the kit and are not copied, and the manifest gives the
SHA-256 of the kit views the hand-off relies on.

The project's SDC files take their port budgets from a procedure of the
sign-off tool, so the hand-off SDC are written out with those references
resolved. OpenROAD reads each SDC on the final database with the
parasitics of all three corners and writes it back with ``write_sdc``. Each
port delay then names the register nearest the mean clock arrival at every
corner as its ``-reference_pin``, and the file begins with a line that says
how it was made. Times are in ps and loads in fF, and a ``set_units`` line
makes a tool whose first Liberty has other units warn.

``make test-handoff`` damages a copy of each kind of view under
``build/handoff132-test/`` (a truncated Liberty file, GDS and LEF, a SPEF with
a wrong net name, a netlist without one pin connection, an SDC without one
delay and one without its clock, and a netlist and SPEF in which a spare
flop is renamed out of the spare names, so that an unclocked register is
no spare) and shows that each read-back fails for its own reason. It also shows that a missing file, a missing tool, a
time-out, a tool that stops early, an output line the reader does not know
and each of the input checks above fail, and that a manifest written
from other folders than those given stops it.

Note that a hand-off carries the layout that is in the build folder when it
runs. The manifest names the commit of the hand-off run, not the commit of
the RTL the layout was made from. The layout of the first full pass was
made from the RTL of f1cd625 (``runs/route.rst``), before the output and
reset registers of c0df67d and 9ba67a3. The hand-off has no abstract or timing model of
``emulator_core`` itself yet, and the scan chain files described under Scan
are not part of it.

Clocks
------

Both clocks come from the chip, and the core has no clock generation of its
own. Each level builds its own clock trees from its pins.

=========== ========= ============ ================= =====================
clock       mode      period       pin               mean arrival at the
                                                     registers, SS/TT/FF
=========== ========= ============ ================= =====================
core_clk    func      0.930 ns     south, x 232.812  454 / 341 / 278 ps
ring_clk    func      20 ns        south, x 239.004  72 / 53 / 42 ps
both        shift     10 ns        the same pins
=========== ========= ============ ================= =====================

The arrival figures are the core's sign-off run of the f4eaa9f route
(``clock_arrival_*`` in ``build/signoff/core/report.json``). They count the
top's own registers, and the slices' Liberty models carry their own
insertion delay. ``ring_clk`` is asynchronous to ``core_clk``. The only
crossing is the register ring's four-phase handshake through two-flop
synchronizers, so the chip needs no phase relation between them. In shift
mode the tester drives both pins at 10 ns.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. They may be asserted at
any time, without a clock, and their release is synchronized inside the
core by a two-flop synchronizer in each clock domain. In the 1.2 top and in
revision 0xCE02 before release 1.3.1, the ring side sees a core reset only
once ``core_clk`` has run for two edges (specification, Core reset alone),
so a chip using those must keep ``core_clk`` running while ``core_rst_n``
is low and send no ring access before the core clock runs. In those and in
release 1.3.1, the ring side sees a core reset only while ``ring_clk``
runs, so ``ring_clk`` must run from a core reset until the sweep ends while
a register access is outstanding or read data waits, or else the ring is
reset before the next access. The chip therefore
needs no reset synchronizer of its own for the core. The SDC bounds each
reset pin to its synchronizers by ``set_max_delay 930`` ps with no hold
check.

After ``core_rst_n`` rises, the core sweeps zeros through every delay line
and coefficient bank. Every ready output is low until the sweep ends, on
the edge given in ``interface.rst`` (Ports), and the ring answers frames
for the chip with CORE_RESET. After ``ring_rst_n`` rises, the ring takes
bytes from the edge given in ``specification.rst`` (Ring reset alone).
Every ready and valid output falls asynchronously with its reset pin.

Port budgets
------------

Each port delay counts from the clock at the register that the SDC names as
its reference, the one nearest the mean clock arrival of the core's
registers. The table gives the ``-max`` delays, the time the chip's side of
the path may use. Every ``-min`` delay is 0, so an input must hold its value
until the clock reaches that register, and an output may change from then
on. For example, at SS the core's registers see a ``core_clk`` edge about
454 ps after it reaches the pin. A BS input must then be stable at its pin
420 ps after that, 874 ps after the edge at the pin, and a chip register
whose clock arrives with the core's mean latency has 420 ps for its
clock-to-output and the wire.

===================================== ======== ============ ========
ports                                 clock    input        output
===================================== ======== ============ ========
``bs_in_*``, ``bs_out_*``             core_clk 420 ps       420 ps
``user_in_*``, ``user_out_*``         core_clk 400 ps       400 ps
``snapshot_*``                        core_clk 470 ps       470 ps
``tdd_strobe``, ``tdd_uplink``        core_clk 510 ps
``ring_in_*``, ``ring_out_*``         ring_clk 8,000 ps     8,000 ps
``scan_in[18:0]``, ``scan_out[18:0]`` core_clk 279 ps       279 ps
``scan_in[19]``, ``scan_out[19]``     ring_clk 6,000 ps     6,000 ps
``scan_en``                           none     held at 0
``core_rst_n``, ``ring_rst_n``        none     930 ps bound
===================================== ======== ============ ========

In shift mode every port gets 3,000 ps outside against the clock of its
flops, and ``scan_en`` carries that budget against both clocks. The resets
keep their 930 ps bound. In both modes the SDC assumes a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output, and
sets a 250 ps transition limit and a fanout limit of 32.

Reference registers
~~~~~~~~~~~~~~~~~~~

Which register is "nearest the mean" depends on what is loaded when the SDC
is read, and the budgets above count from it, so the choice moves a port's
setup and hold by the difference between two registers' clock arrivals:

- Sign-off reads one corner at a time on the final database and its own
  extraction, and so chooses a register for each corner. This is the
  reference that the sign-off figures of this block rest on.
- The hand-off SDC is written with all three corners loaded, and names the
  one register whose arrival is nearest the mean at every corner at once.
- Inside the flow, the ECO read the SDC with the slow and fast corners
  loaded on the router's extraction and chose ``bs_beat_data[20]``; the
  touch-up read it on the ECO's database and chose
  ``u_rounding2.stage[48]``.

``scripts/port_references.tcl`` gives each register's ``core_clk`` arrival
against the one that sign-off chose, each corner in a session of its own on
sign-off's database and SPEF. On the top of flow 110a7a9 (the sign-off run
of the sixth round in runs/closure.rst) it gave the mean arrival and each
register's offset from sign-off's choice at that corner, in ps. Sign-off
chose ``rounded_data[347]`` at SS, ``rounded_data[352]`` at TT and
``u_snapshot_store.beat_data[115]`` at FF.

=================================== ====== ====== ======
``core_clk``                        SS     TT     FF
=================================== ====== ====== ======
mean arrival                        452.6  338.8  275.5
``rounded_data[347]``               0.0    +2.6   +4.4
``rounded_data[352]``               -2.5   0.0    +1.8
``u_snapshot_store.beat_data[115]`` -24.0  -8.8   0.0
``u_rounding2.stage[48]``           +0.3   -0.3   -0.9
``bs_beat_data[20]``                +5.8   +5.7   +5.4
``rounded_data[288]``               +4.3   +5.1   +6.0
=================================== ====== ====== ======

A register that the clock reaches later than sign-off's makes every input's
hold and every output's setup look better by the difference, and input
setup and output hold worse. The ECO's choice therefore read the input
ports' hold about 5.5 ps better than sign-off does, which is why the
touch-up repairs hold at the input ports with 8 ps more margin than
elsewhere; the touch-up's own choice lies within 0.9 ps of sign-off's at
every corner. For ``ring_clk``, whose budgets are 6,000 and 8,000 ps, the
registers that the flow and sign-off chose lie within 0.2 ps of each
other.

Pins and layers
---------------

The pins of the core stand on all four edges. Positions below are the
spans of pin centres along each edge, from its south or west end, in
``build/core/6_final.def`` of the f4eaa9f route. The floorplan settings in
``flow/core_floorplan.tcl`` give the ranges the placer may use.

====== ===== ===================================================== ===================
edge   layer ports                                                 span (um)
====== ===== ===================================================== ===================
west   M4    ``bs_in_valid``, ``bs_in_ready``, ``bs_out_valid``,   13.7 to 14.0
             ``bs_out_ready``
west   M4    ``bs_out_data``, ``bs_in_data``                       125.4 to 149.9
east   M4    ``user_in_valid``, ``user_in_ready``,                 13.7 to 14.0
             ``user_out_valid``, ``user_out_ready``
east   M4    ``user_in_data``                                      16.1 to 140.6
east   M4    ``user_out_data``                                     128.3 to 149.9
north  M5    ``snapshot_*``, ``tdd_strobe``, ``tdd_uplink``        229.2 to 241.9
south  M5    ``scan_en``, ``scan_in``, ``core_rst_n``              200.0 to 228.9
south  M5    ``core_clk``                                          232.812
south  M5    ``ring_*``, ``scan_out``                              236.0 to 266.0
====== ===== ===================================================== ===================

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the core's grid,
1.6 um wide, in VDD and VSS pairs every 10 um across the whole die.

Signals are routed on M1 to M7 and the grid uses M1, M2 and M5 to M9, so
the block leaves no metal layer free over its outline. The chip should
treat the whole outline as blocked up to M9, with only the bumps above it.
Inside, a slice routes on M1 to M6 and has its supply pins on M6, and the
top's M7 straps run over the slices.

Power and bumps
---------------

The core is fed by its own bump array, 12 columns by 7 rows on a 40 um grid
centred on the die, so the bump centres stand at x = 12.794 + 40i um and
y = 22.56 + 40j um. VDD and VSS alternate like a checkerboard with VDD at
the south-west corner, 42 bumps each. Every bump has a 16 um square pad,
which lands on every M9 strap of its own net beneath it. Sign-off feeds the
grid at points 4 um apart along those straps under each pad, and
``signoff/core.bumps.toml`` lists them, written by
``scripts/bump_sources.py`` from the core's grid.

The static drop limit of the block is 2.5%, split as 0.8% inside a slice
and 1.7% at the top (``ir_drop_pct`` in ``signoff/slice.limits.toml`` and
``signoff/core.limits.toml``). It counts from the bump feed points, which
sign-off holds ideal, so the drop in the package, the bumps and the chip's
own distribution is outside this budget.

===== ===== ====== ====== ====================================
level limit VDD    VSS    source
===== ===== ====== ====== ====================================
slice 0.8%  0.852% 0.975% sign-off of the d6e6e0a route (open)
top   1.7%  1.479% 1.552% sign-off of the f4eaa9f route
===== ===== ====== ====== ====================================

The core's sign-off power on the workload at TT is 281.8 mW, the slices
included. It rests on the memories' typical views, so it is an estimate. At
0.7 V that is about 0.40 A, or 9.6 mA a VDD bump on average.

Scan
----

The core has 20 scan chains. Chains 0 to 15 pass through the slices, slice
k on ports 4k to 4k+3, and chains 16 to 19 hold the top's own flops. Every
scan flop is an SDFH cell, whose only output is QN, so each flop inverts
the shifted bit and a chain with an odd number of flops returns the
inverted pattern. The lengths below are those of the f4eaa9f route.

============== ================================ ========= ============== =========
ports          flops                            clock     length         polarity
============== ================================ ========= ============== =========
4k to 4k+2     slice k, its chains 0 to 2       core_clk  531 each       inverted
4k+3           slice k, its chain 3             core_clk  532            true
16 to 18       top                              core_clk  1,324 each     true
19             top                              ring_clk  70             true
============== ================================ ========= ============== =========

The chains hold 12,542 flops in all. The reset synchronizers, the crossing
synchronizers and the reset release flops of the output ports stay out of
them. ``flow/scan.tcl`` stitches each chain by location after placement
and writes the order of its flops, from ``scan_in`` to ``scan_out``, into
``build/slice/scan_chains.txt`` and ``build/core/scan_chains.txt``. Pattern
generation needs these files of the same layout as the netlist.

To shift, hold ``scan_en`` high, which opens every clock gate and selects
the scan inputs, and drive both clock pins at 10 ns. The scan-shift
simulation (``make scan-shift-core``) does this with both resets released
and ``ring_clk`` a quarter period after ``core_clk``, and all 20 chains
pass on the routed netlist of the f4eaa9f route. Chain 19 is clocked by
``ring_clk``, so a chip that joins it to a ``core_clk`` chain must put a
lockup latch between them. In func mode ``scan_en`` must be held low.

Spare cells
-----------

Both levels carry groups of spare cells for a logic fix made in metal and
vias alone. doc/specification.rst (Spare cells) gives the mix and the
reasons for it: per group two INVx2, an INVx4, a BUFx2, a BUFx4, two
NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an AOI22x1, an OAI22x1, an
XOR2x2 (R flavour), two DFFHQNx1 and a DFFASRHQNx1 (L flavour), with three
TIELOx1 and a TIEHIx1 of the group's own.

- Names: ``eco_spare_g<N>_<role><k>`` for the cells (``nand0``,
  ``flop_async0``, ``tielo2``...) and ``eco_spare_g<N>_lo<k>`` or
  ``_hi<k>`` for their tie nets. Nothing else in the design has a name
  that starts with ``eco_spare_``.
- Tie-off: every input on a tie net of its group, low but ``SETN`` of the
  asynchronous flop, which is high, so that flop is held in reset. Flop
  clocks and data are tied low, so no spare toggles, and none loads a clock
  tree. Outputs are open.
- Place: no point of a standard-cell row is farther than 30 um from the
  centre of a complete group, and each fence holds one. The spares are
  fixed (FIRM) and do-not-touch from the placement stage on, and are on no
  scan chain.
- Maps: the spare check (``make checks-slice``, ``make checks-core``)
  writes ``build/LEVEL/checks/spares.png``, with each group as a red
  square, the macros in dark grey, the other cells in light grey and the
  row point farthest from any group in blue, and
  ``build/LEVEL/reports/6_final_spares.rpt`` lists the spares by master.
  The maps of the release run of 1.2 (abc01f3) are ``runs/slice_spares.png``
  (33 groups, farthest row point 16.2 um) and ``runs/core_spares.png``
  (45 groups, 28.1 um). The top's channels between slices hold no rows,
  so no group is placed there.

The spare check (``scripts/check_spares.py``) runs on the routed database
of each level in ``make signoff`` with the other own checks, and fails
unless every group holds the whole mix with its ties, every input is on a
tie of its group and every output is open, no spare is on a chain or a
clock net or is a scan flop, every spare has the master, place and
orientation it had in the placed database and is still fixed, the
distance bound and the fences are met, and the spares are 1% to 2.5% of
the level's other standard cells. ``make test-checks`` shows it failing on
a moved spare, a floating input, a spare clock pin on ``core_clk``, a
resized spare, a spare on a chain, a missing chain file and a bound that
the layout misses.

Metal-only change
~~~~~~~~~~~~~~~~~

A fix made after the base layers are frozen is a script on the released
routed database of the level, as revision 0xCE02 is on the 1.2 top
(``eco/layout.mk``, ``make core-eco-ce02``, written to
``build/core_eco``):

1. Choose spares by query near the logic to change. ``eco/ce02_netlist.py``
   takes the two complete south-band groups nearest the cells that the
   change reads (g11 and g4 on the 1.2 top, 3.6 and 23.4 um away). A flop
   for ``core_clk`` is a ``flop`` spare whose ``CLK`` moves from its tie to
   the ``core_clk`` leaf with an M4 segment nearest it.
2. Edit the netlist in the database alone: take the chosen spare inputs
   off their tie nets and onto the logic nets, and move the loads to the
   spare outputs. No cell is added, removed, moved, resized or swapped to
   another threshold voltage, since the flavour is drawn in the base
   layers (SLVT 97/0 and LVT 98/0 in the kit's layer map). A tie whose
   loads are all taken stays in place.
3. Route the changed nets in a scratch session (``eco/ce02_route.py``).
   The router moves neighbouring nets and clock trunks when it repairs a
   routed database in place, even with their wiring marked FIXED, so the
   session reads the patched DEF and makes every other net special. The
   router reads a special net's wiring from its special wiring alone, so
   each held net's wires and vias are copied to special wiring of the same
   shapes. Nets that lost a pin are routed again from nothing. A net that
   only gains loads keeps its wiring and is held like the others; its new
   pins move to a branch net, which ends on a pin in a gap cut out of the
   held copy of the net's nearest segment, so that the router reaches the
   net there and nowhere else. The session routes on M2 to M4 alone, stops
   on any routing violation but a branch touching its own net's segment,
   and ``eco/ce02_splice.py`` adds the new wiring to the patched DEF, each
   branch to its net. The clock branch is the short jog below M4 that this
   allows: the flow routes clocks on M4 and up, and the branch joins the
   leaf's M4 segment with M2 and M3 from the flop pins.
4. Read the spliced DEF as a database, and run the level's final stage
   and stream on it.
5. Check: a sign-off run with ``[frozen]`` set to the released database,
   keeping placement, base layers, ports, pins, pin order and outline, and
   M5 to M9 with V4 to V8 as held layers (``signoff/core_eco.toml``); the
   spare check with the used spares counted as used; and a comparison of
   the released GDS with the new one, which must find every cell and every
   layer that stays identical unchanged (see below).

Layers, by the kit's GDS layer map (layer/datatype):

================== ===========================================================
may change         V1 (21), M2 (20), V2 (25), M3 (30), V3 (35), M4 (40), V4
                   (45), M5 (50), V5 (55), M6 (60), and at the top V6 (65)
                   and M7 (70): the signal routing layers and their vias;
                   and M1 (19) only where a new V1 via lands on a cell pin,
                   as the via's own enclosure outside the cells
stay identical     every cell: master, place and orientation, so every shape
                   that a cell draws, on well (1), fin (2), gate (7), dummy
                   (8), gate cut (10), active (11), N and P select (12, 13),
                   LIG (16), LISD (17), V0 (18), M1 (19), SDT (88), SLVT
                   (97), LVT (98), SRAMDRC (99), SRAMVT (110) and boundary
                   (100)
unchanged in use   the power grid: the M1 and M2 rails, the M5 and M6 straps,
                   and at the top the M7 to M9 straps, with their vias; V7
                   (75), M8 (80), V8 (85) and M9 (90) carry no signal
================== ===========================================================

The GDS comparison of step 5 is ``scripts/compare_gds.py`` (``make
compare-gds``, by default the 1.2 top against the revised top with
``HELD=V4,M5,V5,M6,V6,M7``, or ``RELEASED=old.gds NEW=new.gds``, with
KLayout's Python module in ``PYTHON_EXE``). It passes only when the top
cells hold the same cell instances with the same transformations, every
cell definition that both files use is unchanged on every layer, and the
top's own shapes are unchanged on every layer that must stay identical and
every held layer, but for M1 within 5 nm (the kit's V1 enclosure) of a V1
that was added or removed. A net routed again leaves its old V1 on a cell
pin behind, so a removed V1 counts as well. The router's vias are cells of
their own in the flow's GDS, so they are compared as shapes of the top.
The substrate pins (3/251), the die area (235/0) and the core's fence
regions (31/0) count as layers that must stay identical, and a shape on
any other layer that the table does not list fails the comparison. Its
last lines list the layers that changed, which are the masks of the
change. ``make test-gds-compare`` shows it failing on a moved cell, a
removed cell, a changed cell definition, M1 changed away from any added or
removed V1, an unknown layer, a held M5 wire that moved and a missing
file, and passing on a new M2 wire with its V1 and M1 pads, a removed V1
and an M4 reroute with M5 and above held (tests/cases/gds_compare, 15
cases). The top took 45 to 49 s against the revised top on 4 threads.

The rebuilt 1.2 GDS of both levels is held to per-layer digests of the
1.2 release (``eco/base_1.2_slice.digests`` and
``eco/base_1.2_core.digests``, written by ``scripts/gds_digests.py`` from
the release build of abc01f3): ``make check-base-gds``. ``make
test-base-gds`` shows the digest check failing on a moved shape, a moved
cell, an extra layer, a missing layer, an unparsed or empty digest file
and a missing file, and passing on a rewrite of the same geometry.

Own checks of the revised top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks-eco`` (``eco/checks.mk``) runs the own checks of 1.2 on
the revised top. It calls the same targets as ``make own-checks``, with
their inputs pointed at the revised files and their outputs moved to
folders of their own, so the 1.2 build is neither read in place of the
revised top nor written over. Every step runs even after one has failed,
and the target fails at the end. ``build/core_eco/checks/summary.txt``
gives each step's verdict with the lines that carry its figures, and each
step's log is beside it.

=========== ========================================== ======================================= ===============
step        what it checks                             files read                              output
=========== ========================================== ======================================= ===============
layout      ``make checks-core``: SLVT share,          ``build/core_eco/6_final`` (.odb, .v,   build/core_eco/
            channels, no withdrawn memory, the spare   .def, .gds), the patched synthesis      checks/layout
            check with the used spares, the spare map  ``build/eco/synth/emulator_core.v``,
                                                       the 1.2 placed top and chain file
flat_timing ``make flat-timing``: func and shift at    sign-off netlist and SPEF of the slice  build/
            SS and FF, through the four slices         and of core_eco                         analysis-eco/flat
idle_power  ``make idle-power``: idle against load     the same, and the corner, mode and      build/
            standard-cell power, at most 15%           workload of ``signoff/core_eco.toml``   analysis-eco/power
scan_shift  ``make scan-shift-core``: all 20 chains    ``build/core_eco/6_final.v``, the 1.2   build/
            of the top, 16 of them through the slices  chain files and the slice's netlist     scan-shift-eco/core
ir_levels   worst static drop of both levels added     ``ir/`` of the sign-off runs of the     build/core_eco/
            per rail, at most 2.5%                     slice and of core_eco                   checks/ir_levels.txt
=========== ========================================== ======================================= ===============

The flat timing, the idle power and the drop of both levels read the full
sign-off run of core_eco (``build/signoff/core_eco``: ``layout/final.v``,
``parasitics/{SS,TT,FF}.spef`` and ``ir/``), so they fail until that run
exists. The layout checks and the scan shift need only the revised top and
its patched synthesis. Before the full run, a trial can take the files of
another run of core_eco, for example
``make own-checks-eco ECO_SIGNOFF=build/signoff-work/core_eco-timing``,
whose ``ir_levels`` step then fails for want of an ``ir/`` folder.

The idle power step builds its gate-level bench from the repository's
``tb/emulator_core_tb.sv``, which is the 1.2 bench, and runs its workload
on the revised netlists. The patch does not change the workload, but the
revision's own bench is not the one simulated there.

Spare check on a changed level
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On the revised top the spare check is given the change's list of used
spares, the ``spares`` list of ``build/core_eco/7_1_nets.json``
(``scripts/check_spares.py --used``, which also takes a plain list with
one instance name a line). Every listed spare must be a gate or flop of a
group that exists, have each input on a logic net (not floating and not
driven by a spare tie) and drive a load. A flop's asynchronous set or
reset that the change does not need may stay on its group's tie-high,
which holds it inactive. The tie, open-output and
clock-net rules leave the listed spares out, so a used flop may be clocked
from a ``core_clk`` leaf, and every other rule still holds for them. A
spare that is connected but not listed fails as before, and so does a
listed one that is still tied, a tie, or a name that is no spare.

Used spares are counted apart (``spare_used``). The spare count and the
share of the summary give the unused ones, against the other standard
cells with the used spares among them. A partly used group still counts
for the spread and fence rules while it holds one unused gate or flop,
since a metal-only change cannot move or add a group. A group whose every
gate and flop is used drops out of them. The check also prints, for each
role that the change used, the distance from the farthest row point to an
unused cell of that role in a complete group (``spare_max_distance_ROLE_um``).
These distances are not held to the 30 um bound, but they tell the next
change how far it may have to reach.

Static drop of both levels
^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off holds each level to its own share of the static drop (0.8% in a
slice, 1.7% at the top). The specification's limit of 2.5% is for both
together (doc/specification.rst, Power grid), and ``scripts/ir_levels.py``
checks it. For each rail it takes the worst drop of each level from the
voltage map that sign-off writes (``ir/VDD.voltage.csv``), which must agree
with the solver's report in ``ir/VDD.log`` to the report's last digit, and
divides it by the level's supply. It prints one line per rail with both
levels and their sum, and a verdict. A missing report or rail, a report
for another net, an unparsed line or a map that disagrees with its report
fails. On the sign-off reports of the 1.2 release build, for example:

.. code-block:: text

   ir_levels: VDD slice 0.433% (3.031 mV at u_lane0.u_coefficient_bank.u_macro/VDD) + core 1.289% (9.022 mV at u_slice2/VDD) = 1.722%, limit 2.5%, PASS
   ir_levels: VSS slice 0.479% (3.355 mV at u_lane3.u_coefficient_bank.u_macro/VSS) + core 1.167% (8.166 mV at clkbuf_4_15_0_clknet_region_2_2/VSS) = 1.646%, limit 2.5%, PASS

Bad inputs
^^^^^^^^^^

``make test-spares-used`` makes a change on two spares of group 3 of the
placed slice (``tests/cases/checks/spare_used.tcl``), which must pass with
its list as text and as JSON and fail without it. A second change uses the
group's asynchronous flop with its reset on the tie-high, which must pass,
and fail with the reset left on its tie-low
(``tests/cases/checks/spare_used_async.tcl``). It then shows the check
failing on a connected spare left off the list, a listed spare that is
still tied, a memory instance, a group that does not exist, a cell that
the mix does not hold, a tie, an unparsed list and a missing list. It needs
only the placed slice and a chain file, as ``make test-spares`` does.

``make test-ir-levels`` links the sign-off reports of the slice and the
1.2 top (``TEST_IR_SLICE``, ``TEST_IR_CORE``) and shows the sum failing on
a lower limit, a missing level, a missing rail, a report of the wrong net,
an unparsed report line, a log without its report, a voltage map of
another level and an unparsed map row. It needs sign-off runs of both
levels, so it is not a CI step.

Core reset state fix
~~~~~~~~~~~~~~~~~~~~

Release 1.3.2 is revision 0xCE02 with a second metal-only change on the
routed 0xCE02 top (``build/core_eco``), the core reset state fix, made in
the same steps (``eco/reset_fix.mk``, ``make core-fix-final``, written to
``build/core_fix``). The RTL, model and case change is
``eco/core_held.patch``, which ``make fix-src`` applies to the 0xCE02 copy
of the sources under ``build/fix/src``. IDENTIFICATION still reads 0xCE02.
Release 1.3.1 (tag v1.3.1) carried the fix without the synchronizer back
into ``core_clk`` (specification, RTL freeze).

``eco/held_netlist.py`` takes the unused south-band group nearest the
cells that the change reads and uses nine of its cells, and one flop of
the unused group nearest that one, since a group has two flops:

============================ ==================================================
spare                        function
============================ ==================================================
``nand0`` (NAND2)            ``!sweep_reset_n | sweep_active``, high in the
                             reset and the sweep
``flop_async0`` (DFFASRHQN)  ``core_held``: SETN from the core synchronizer's
                             output, RESETN on the group's tie-high, clock from
                             the leaf of the sweep flops with an M4 segment
                             nearest it
``inv_large0``, ``aoi21_0``, ``core_held``'s next state: the NAND2's output, or
``inv_small0``               ``core_held`` while the ring side's view is not
                             yet seen set
``flop0`` (DFFHQN)           first stage of the ring's synchronizer, on its
                             ``ring_clk`` leaf, whose QN gives ``core_held``
                             to the second stage
``flop1`` (DFFHQN), and      the synchronizer that takes the ring side's
``flop0`` of the next group  synchronized reset state back into ``core_clk``,
                             on the leaf of ``core_held``
``oai21_0``, ``inv_small1``  the answer's BUSY term masked with the synchronized
                             reset state, into the OA211 in front of the BUSY
                             flop
============================ ==================================================

The old first stage of the ring's synchronizer takes the sweep flag from a net
with wiring on M5, which a metal-only change below M5 cannot cut, so it
stays on that net and its output drives nothing. The scratch routing,
splice, final stage and stream are those of 0xCE02.
``signoff/core_fix.toml`` holds the fixed top to the routed 0xCE02 top in
``[frozen]``, with M5 and above held, and ``make compare-gds-fix`` compares
the two GDS with V4 and above held. ``make own-checks-fix`` runs the own
checks of 0xCE02 on the fixed top, with the spares of both changes counted
as used, and ``make fix-paths`` reports the change's paths from the
sign-off run.

Register ring
-------------

The core is one station of a byte-wide ring on ``ring_clk``. It passes
``ring_in`` to ``ring_out`` through one register stage and answers only
frames with its own address, which an ENUMERATE frame gives it after a
ring reset. The frame format and the register map are in ``interface.rst``
(Register ring and Registers). A host can check the block by reading
IDENTIFICATION at 0x00, which returns 0xCE01 in release 1.2 and 0xCE02
in revision 0xCE02.

Latencies
---------

============================================== ========== =================
quantity                                       core_clk   source
                                               cycles
============================================== ========== =================
last input beat to result, DL                  45         bench ``workload``
last input beat to last result beat, UL        48         bench ``workload``
output interval of a port                      35         bench ``workload``
core reset release to input ready              264        bench ``workload``
============================================== ========== =================

These are the runs of commit 9ba67a3 described in ``performance.rst``,
which also gives the gate-level figures and the idle power ratio.

Slice ports
-----------

Every slice input is captured by a flop next to its pin, and every output
comes from a flop next to its pin, except the clock, the clock enable and
scan.

=================== === ===== ==================================================
port                dir width meaning
=================== === ===== ==================================================
core_clk            in  1     free core clock, gated inside by one clock gate
clock_enable        in  1     enable of that clock gate, from a top register
reset_n             in  1     synchronous reset, active low, from a top register
sample_data         in  96    four samples, as bits 95:0 of a beat
sample_load         in  4     load lane l's staging register with sample_data
slot_start          in  1     start a slot with the staging registers as loaded
                              in the same cycle
slot_uplink         in  1     token, direction of the slot
slot_page           in  1     token, coefficient page of the slot
slot_zero           in  1     token, write zeros instead of the staged samples
coef_data           in  32    coefficient entry {delay, Q, I}
coef_tap            in  3     tap of the entry
coef_page           in  1     page written
coef_dl_enable      in  1     write the DL half of word {page, dl_stream, tap}
coef_dl_lane        in  2     lane of the DL target
coef_dl_stream      in  2     stream of the DL target
coef_ul_enable      in  1     write the UL half of word {page, ul_stream, tap}
coef_ul_lane        in  2     lane of the UL target
coef_ul_stream      in  2     stream of the UL target
result_data         out 256   lane l's result in bits 64l+63:64l, Q above I;
                              in DL the slice sum is in lane 0's field
result_valid        out 1     high for one cycle per slot
result_uplink       out 1     direction of the result
scan_en             in  1     scan shift enable, also opens the clock gate
scan_in, scan_out   in, out 4 scan chains
=================== === ===== ==================================================

Slice timing
------------

* The edge that captures ``slot_start`` (E2 in the specification's latency
  table) is followed by the delay-line write on the next edge.
  ``result_valid`` is high in the cycle after edge E2 + 39, with
  ``result_data`` and ``result_uplink`` valid with it and held until the
  next result.
* ``sample_load`` and ``slot_start`` may come in the same cycle. The top
  keeps slot starts at least 35 cycles apart.
* A coefficient write is captured at the pins and written into the bank on
  the next edge. The top writes only the page that no slot in flight uses.
  When both targets name the same lane, the stream is the same too (one of
  the four coincident links), and the word is written once with both
  halves.
* After ``reset_n`` rises, the slice writes zeros into every delay-line
  word and every coefficient word in 256 cycles. The top starts no slot
  and no coefficient write in that time. The top holds ``clock_enable``
  high during reset, for 8 cycles after it and during the sweep.

Slice budgets
-------------

A slice input or output gets 45% of the 0.930 ns period inside the slice
and 55% (511 ps) outside. ``clock_enable`` gets 140 ps outside, because it
feeds the clock gate at the root of the slice tree, and its top register
stands next to the slice pin.

Core port timing
----------------

The BS port (``u_bs_port``) and the user port (``u_user_port``) each contain
everything that their pins touch, so each module can be placed whole in its
edge column. Every input pin of a port ends at flops in that column, and
every output pin starts at a flop there, apart from the reset gating of the
valid and ready outputs.

=================== ================================================================
path                structure
=================== ================================================================
input beat          the port register loads the pins on every edge, and only the
                    sequencing flops see ``*_in_valid``
``*_out_ready``     the valid, full and credit flops of the two-beat output stage
                    and the load enable of its pin register, and nothing else
output beat         the pin register of the output stage, with no logic after it;
                    its input selects the spare register or the buffer by a copy
                    of the spare flag beside each sample's pins
result samples      bare wire from the second rounding register (E43) beside each
                    slice to the result buffer and the output stage, a full cycle
                    for up to 400 um
result flags        from ``u_rounding0`` for the BS port and from ``u_rounding3``
                    for the user port, the rounding units nearest each column
=================== ================================================================

The snapshot store loads its port register on every edge in the same way,
so ``snapshot_valid`` reaches only the link's counters and flags. The
sample bus register beside each slice selects between the two port
registers with a direction flop of its own, so the select stands beside
the slice and the buses from both edges are bare wire.
