Runs
====

Each row is one run of the flow that decided something. Up to commit
2ec2a8b, timing is at placement, SS corner, ideal clocks, 5% OCV and 28 ps
of setup uncertainty, so hold, overflow and DRC were not measured. From
the first full pass on, timing is sign-off's where a sign-off run exists
and the flow's own report otherwise, as the record says. Area is the
standard-cell area without macros, fill or taps.

========================== ======== ===== ======== ========== ===== ======== ==== ========= ==========================
run                        level    stage WNS (ps) TNS (ps)   hold  overflow DRC  area um2  record
========================== ======== ===== ======== ========== ===== ======== ==== ========= ==========================
first slice placement      slice    place -3.4     -33.2      n/a   n/a      n/a  4,197     placement.rst
first core placement       core     place -692.4   -168,102   n/a   n/a      n/a  n/a       placement.rst
ports and rounding rework  core     place -28.3    -92.8      n/a   n/a      n/a  n/a       placement.rst
commit 87e5c1f             slice    place -3.4     -33.2      n/a   n/a      n/a  4,197     placement.rst
commit 87e5c1f             core     place -34.7    -43.3      n/a   n/a      n/a  4,250     placement.rst
commit 2ec2a8b             slice    place -3.8     -21.5      n/a   0        n/a  n/a       placement.rst
commit 2ec2a8b             core     place -2.7     -7.6       n/a   447      n/a  n/a       placement.rst
route a28465f              slice    route +5.3     n/a        -2.0  0        6    n/a       route.rst
tree a28465f               core     tree  -56.2    n/a        -193  n/a      n/a  n/a       route.rst
route d6e6e0a              slice    route +9.5     0.0        +9.7  0        0    4,335     route.rst
tree f4eaa9f               core     tree  -64.2    n/a        +7.8  n/a      n/a  n/a       route.rst
route f4eaa9f              core     route -297     -17,650    -350  3,537    2    4,488     route.rst
route 2f0a318              slice    route +17.2    0.0        +11.2 0        0    4,334     closure.rst
route 2f0a318 (variant)    core     route -9.4     -32.2      -10.2 1,182    0    n/a       closure.rst
route 48882ff              slice    route +8.9     0.0        +11.2 0        0    4,315     closure.rst
route 7710151              core     eco   -233.5   n/a        +3.2  0        1036 n/a       closure.rst
route da7b543              core     eco   -824.0   n/a        -17.5 0        0    n/a       closure.rst
route d14fad8              core     eco   -267.0   n/a        -6.3  0        0    n/a       closure.rst
route e8f972f              slice    route +8.9     0.0        +11.2 0        0    4,315     closure.rst
route e8f972f              core     grt   -118.9   n/a        -1.3  0        n/a  n/a       closure.rst
route e707e34              core     grt   -25.0    n/a        +3.1  0        n/a  n/a       closure.rst
route e707e34              core     eco   -8.8     -12.2      -1.0  0        0    4,456     closure.rst
route 9bd0b86              core     eco   -44.1    n/a        +4.2  0        0    n/a       closure.rst
route 20c0281              core     eco   -32.5    n/a        +3.4  0        0    n/a       closure.rst
route cd3e7dd              core     eco   -8.7     n/a        -0.7  0        0    n/a       closure.rst
release d040002            slice    route +8.9     0.0        +11.2 0        0    4,315     CHANGES.rst
release d040002            core     eco   -8.7     -11.8      -0.7  0        0    4,456     CHANGES.rst
touch-up 414aca8           core     touch +12.3    n/a        +5.6  0        0    n/a       closure.rst
touch-up 110a7a9           core     touch +8.7     0.0        +5.6  0        0    n/a       closure.rst
release 076ee9f            slice    route +8.9     0.0        +11.2 0        0    4,315     CHANGES.rst
release 076ee9f            core     touch +12.3    0.0        +5.6  0        0    4,457     CHANGES.rst
release 11c98f7            slice    route +13.6    0.0        +7.1  0        0    4,400     closure.rst
release 11c98f7            core     touch +11.8    0.0        +4.7  0        0    4,580     closure.rst
release abc01f3            slice    route +13.6    0.0        +7.1  0        0    4,400     CHANGES.rst
release abc01f3            core     touch +11.8    0.0        +4.7  0        0    4,580     CHANGES.rst
eco layout 1 b2757b3       core_eco eco   n/a      n/a        n/a   0        n/a  4,580     closure.rst
eco layout 2 (no commit)   core_eco eco   n/a      n/a        n/a   0        n/a  4,580     closure.rst
release 33e23fd            slice    route +13.6    0.0        +7.1  0        0    4,400     CHANGES.rst
release 33e23fd            core     touch +11.8    0.0        +4.7  0        0    4,580     CHANGES.rst
release 33e23fd            core_eco eco   +11.7    0.0        +4.7  0        0    4,580     CHANGES.rst
release 1ac3a4d            slice    route +13.6    0.0        +7.1  0        0    4,400     CHANGES.rst
release 1ac3a4d            core_fix eco   +11.7    0.0        +4.7  0        0    4,580     CHANGES.rst
fix attempt 1 dd8965c      core_fix eco   +11.7    n/a        n/a   0        n/a  4,580     closure.rst
fix attempt 2 68f7346      core_fix eco   +11.7    0.0        +4.2  0        0    4,580     closure.rst
release 68f7346            slice    route +13.6    0.0        +7.1  0        0    4,400     closure.rst
release 68f7346            core_fix eco   +11.7    0.0        +4.2  0        0    4,580     closure.rst
release 37160db            slice    route +13.6    0.0        +7.1  0        0    4,400     CHANGES.rst
release 37160db            core_fix eco   +11.7    0.0        +4.2  0        0    4,580     CHANGES.rst
area attempt 1             slice14  route +23.3    0.0        +8.0  0        0    3,607     closure.rst
area attempt 2             slice14  eco   -184.2   -26,198.5  +10.7 0        n/a  n/a       closure.rst
area attempt 3             slice14  route +16.8    0.0        +11.1 0        0    3,648     closure.rst
area attempt 4             slice14  route +13.5    0.0        +11.3 0        0    3,649     closure.rst
dev db59877                slice14  route +13.5    0.0        +11.3 0        0    3,649     closure.rst
dev db59877                core14   eco   +11.7    0.0        +3.8  0        0    4,580     closure.rst
release 3dc436a            slice14  route +13.5    0.0        +11.3 0        0    3,649     closure.rst
release 3dc436a            core14   eco   +11.7    0.0        +3.8  0        0    4,580     CHANGES.rst
========================== ======== ===== ======== ========== ===== ======== ==== ========= ==========================

Pictures of the placed levels from the commit 2ec2a8b run are
``slice_place.png`` and ``core_place.png``. The routed levels' pictures
come from the release run of abc01f3 (release 1.2): ``slice_units.png``
and ``core_units.png`` show the floorplan (``make slice-final``,
``make core-final``; flow/unit_boxes.tcl): macros in grey with dark
outlines, the flops coloured by unit in the order of the settings'
picture_groups (slice: lanes 0 to 3 blue, orange, green and red, the
reduction purple, the lane results brown, the result registers pink, the
sequencer cyan and the coefficient write olive; top: BS port blue, user
port orange, snapshot store green, interpolator red, coefficients purple,
scheduler and direction control brown, sample buses pink, rounding cyan,
register ring and file olive, clock control light blue), other cells in
light grey, and no straps, fill or wires. ``slice_route.png`` and
``core_route.png`` show the GDS on M1 to M7. The core row of 7710151 is
the flow's extraction before its ECO, and its DRC column the violations at
which the ECO's detailed routing was stopped. The core rows of da7b543 and
d14fad8 are ``signoff run --only slack,electrical`` after the ECO, not
records. The grt rows of e8f972f and e707e34 are the flow's own report on
global routes; the eco row of e707e34 is its recorded sign-off run. The
e8f972f rows were built from an empty build folder. The eco rows of 9bd0b86
and 20c0281 are the flow's extraction after its ECO (not signed off); the
eco row of cd3e7dd is its recorded sign-off run, whose TNS column was not
read. The release rows are the recorded sign-off runs of ``make signoff``
on a fresh clone of d040002 with an empty build folder (release 1.0);
their layouts equal those of the slice of 48882ff and the top of cd3e7dd.
Timing of the closure rows is sign-off's; the overflow is that of
global routing before detailed routing.
The touch-up rows (runs/closure.rst, Sixth round) are the top after the
stage that follows its ECO: the 414aca8 row is the flow's extraction
(its sign-off run found 5 open nets beside the swapped cell); the
110a7a9 row is flat timing of the make-built netlists with sign-off's
parasitics (``make flat-timing``); the sign-off run of that top is in
closure.rst.
The release 076ee9f rows are the recorded sign-off runs of ``make
signoff`` on a fresh clone of 076ee9f with an empty build folder (release
1.1, CHANGES.rst); their sign-off figures equal those of the slice of
48882ff and of the top of 110a7a9 (runs/closure.rst, Sixth round).
The release 11c98f7 rows are the recorded sign-off runs of ``make
signoff`` on a fresh clone with an empty build folder, in two sittings
(runs/closure.rst, Release 1.2 run), with the spare cells in; the top's
run failed ``electrical`` (9 slew pins), so release 1.2 is not signed
off; with setup met at both, their TNS is 0. ``slice_spares.png`` and
``core_spares.png`` are the spare check's maps of that run: each group a
red square, the macros dark grey, other cells light grey, and the row
point farthest from a group blue.
The release abc01f3 rows are the recorded sign-off runs of ``make
signoff`` of release 1.2, on the same clone and build folder as the
11c98f7 rows, in four sittings (runs/closure.rst, Release 1.2 run): the
third sitting made the top's touch-up again with the doubled driver of
net9118 and the fourth signed off both levels. The slice row equals the
11c98f7 one, since no slice stage ran again; the top's layout differs
from the 11c98f7 one by that driver and its nets' routing. The maps of
the fourth sitting are byte for byte those above.
The release 1ac3a4d rows are the recorded sign-off runs of the 1.3.1
release run (runs/closure.rst, Release 1.3.1): the 1.2 slice, built again
from an empty folder, and the top with the core reset state fix, built
from the 0xCE02 top by ``make core-fix``. ``core_fix_change.png`` is that
change on M2 to M4 against the 0xCE02 top, in the box around its wiring.
The rows of revision 0xCE02 (runs/closure.rst, Revision 0xCE02) are the
revised top, built from the 1.2 top by ``make core-eco-ce02``. The two
eco layout rows are the first and second layouts of the change's scratch
routing, which ``signoff run --only lvs`` failed with 11 and 2 shorts;
the second came from scripts between b2757b3 and 33e23fd that were not
committed in that state (their overflow is that of the scratch session's global routing, which
routes the changed nets only, and timing was not read). The release
33e23fd rows are the recorded sign-off runs of ``make signoff`` on a fresh
clone of 33e23fd whose build folder was a copy of the 1.2 release build:
the slice and core rows equal the abc01f3 ones, and the core_eco row is
the revised top (the third layout). ``core_eco_change.png`` shows the
change on M2 to M4 in the box around its wiring (added wiring red, removed
blue, the rest grey), drawn by ``make core-eco-ce02-final`` at f8993e8
from the same layout: the GDS digests of the revised top of the
development build and of the release build are equal, and the release
build's own picture of 33e23fd has a box too wide (fixed in f8993e8).
The dev db59877 rows are the recorded sign-off runs of a development run
of release 1.4 on the kept build (runs/closure.rst, Release 1.4): the
1.4 slice built from empty, and the 1.4 top, which is the 1.3.2 top's
layout unchanged with that slice inside.
The release 3dc436a rows are the recorded sign-off runs of the third
sitting of release 1.4's run (runs/closure.rst, Release 1.4 run); they
equal the dev db59877 rows. ``core14_route.png`` is that run's GDS of the
1.4 top on M1 to M7 (``make core14-final``), the 1.3.2 top with the 1.4
slices inside.
