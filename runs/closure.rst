Closure pass
============

The first full pass (runs/route.rst) left the slice short on one slew pin
and on static drop, and the top short on timing, routing and its LEF. This
pass fixes each at its cause. Stages were run by a driver that gives each
stage script the environment, thread counts and inputs of its make rule,
in folders of their own, and the finished folders were then adopted by the
stamps with ``make -t`` (the grouped 6_final rule needed its DEF touched by
hand, as make touches only the first target of a group).

Slice (flow of 2f0a318)
-----------------------

**Routed timing ran on pin loads.** extract_parasitics annotates nothing
unless a process corner is defined, so every routed figure of the flow so
far, and the old ECO's view of the design, had no wire load. With the
corner defined and the SPEF read into each corner, the old slice read
wire849/A at 254.6 ps, as sign-off did (254.616 ps). The net is a
BUFx2 port buffer at the south edge driving 112 um of wire to two loads.

**ECO.** The earlier attempt failed because a new session's detailed
route assigns tracks to every guide over the existing wires::

    Completing 30% with 324107 violations.

Run again in the session that routed the block, the router starts from
its own routes. Extraction then had to move out of that session, because
it drops the router's patches: the first such slice reached sign-off with
no RECT patch in its DEF, and LVS found three M2 shapes of the database
missing from the GDS. The ECO now extracts the written database in a
child process and reads the SPEF back.

=============== ========== ========= ========== ========= ==========
slice           setup SS   hold SS   setup FF   hold FF   violations
=============== ========== ========= ========== ========= ==========
tree            +5.1       +15.0     n/a        n/a       n/a
global route    +4.9       +15.0     n/a        n/a       0 overflow
before ECO      +17.2      +30.5     +197.4     +9.8      0
after ECO       +17.2      +30.5     +197.4     +11.1     0
=============== ========== ========= ========== ========= ==========

Tree and global-route figures are the flow's estimates with both corners
loaded; from the ECO on they are on the router's extraction (ps). The
ECO repaired two hold endpoints under its 10 ps margin with one cell, and
its second routing took 7 min 25 s of the stage's 22 min. Sign-off reads
+17.2 ps of setup and +11.2 ps of hold, the worst over SS, TT and FF
(runs/signoff.csv: setup_slack_ns 0.017189, hold_slack_ns 0.011227).

**Static drop.** The voltage map of the old run put the worst nodes on the
coefficient banks (8.36 um wide), where one M5 strap of each rail at
5.4 um pitch crossed each bank and fed its 18 M4 rails through single
vias. Halving the M5 pitch to 2.7 um, with M6 and so the pins unchanged,
gave in a copy of the routed slice with its grid rebuilt (an estimate
only) 0.43% and 0.48%, against 0.37% and 0.39% with extra straps over
the memories as well. The simpler change was taken. Sign-off then read::

    VDD  Worstcase IR drop: 3.03e-03 V   Percentage drop : 0.43 %
    VSS  Worstcase IR drop: 3.36e-03 V   Percentage drop : 0.48 %

The slice LEF is byte for byte the one the top was placed with in this
pass, as its pins are the M6 straps, which follow the outline alone.

**Result.** ``SIGNOFF PASS slice: 28 passed`` (recorded in
runs/signoff.csv). The own checks on the same database: SLVT share 2.93%,
utilization by the specification's measure (standard cells with taps
and macros over the core, fill and decap left out) of 54.69% at placement
and 55.48% routed (``make checks-slice``, with CHECK_ODB set to the placed
database for the first), no file with the withdrawn memory, and
4 of 4 scan chains (2,125 flops) shifting on the routed netlist
(``make scan-shift-slice``). Power is 64.85 mW; these figures and the
timing rest on the memories' typical-only views and are estimates.

Picture: ``slice_route.png``.
