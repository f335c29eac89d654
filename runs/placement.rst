Placement of the slice and the core
===================================

Both levels were taken through synthesis, floorplan, power grid and
timing-driven placement with repair, on the SS libraries with 5% OCV and
ideal clocks. The aim was a worst slack within 5% of the 930 ps period
(-47 ps) at both levels.

Slice
-----

The slice met the aim at its first placement and has not changed since.

::

   worst slack max -3.4
   tns max -33.2
   u_lane2.product_qi[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  874.32  877.70   -3.38 (VIOLATED)

The worst paths are the 12 by 12 products of the first multiplier stage.
Utilization from scripts/check_floorplan.py is 54.4% on a core of 99.90 by
197.91 um (4,197 um2 of cells, 6,554 um2 of macros).

Core, result path
-----------------

The first core placement missed by 692 ps. The worst path ran from the
rounding register under slice 2 through the round increment and the
saturation, then across the die to the user port's buffer at the east
edge::

   u_rounding2.stage[1]$_DFF_P_/QN       68.4
   ... increment and saturation ...     515.6
   place12203/Y (BUFx16f_ASAP7_75t_L)  1398.3
   u_user_port.entry[0][57]/D          1558.0   required 865.6   slack -692.4

The same shape came from ``bs_out_ready`` (420 ps outside) into 105 flops of
the output register and buffer (-270 ps), and from the running-direction
flop that selected the sample bus of all four slices (-816 ps once the
ports moved to their columns).

The rounding now completes in a second register beside its slice, so only
wire runs from it to a port. Each port keeps its buffer, credit count and
two output registers at the die edge, and ``*_out_ready`` reaches seven
flops. Each slice's sample bus register has its own direction flop. The
latency grew by one cycle, to 45 in DL and 48 in UL, within the bound of
49 (design review DR-11).

========================= ========= ========
path                      before    after
========================= ========= ========
rounding to ports         -581      +63
user_out_ready to flops   -405      +254
bs_out_ready to flops     -169      +10
sample bus registers      -816      +210
worst slack               -816      -28.3
total negative slack      -300,552  -92.8
========================= ========= ========

Commit 87e5c1f
--------------

From a clean checkout, ``make synth pnr`` gave the figures below (11
minutes on 6 threads for the placement stages). The core outline is 463.43
by 282.96 um (1.64 to 1) with channels of 9.99 um between the slices.

::

   worst slack max -34.7
   tns max -43.3
   snapshot_ready (output)               432.00  466.74  -34.74 (VIOLATED)
   u_bs_port.stage_samples[22]$_DFFE_PP_/D  882.76  885.00   -2.24 (VIOLATED)

The worst path is the snapshot port's ready output, whose register is
ANDed with the released reset state before the pin. It is left for the
clock-tree stage, where the port budget counts from the real clock arrival.

Commit 2ec2a8b
--------------

The functional SDC holds ``scan_en`` at 0, and repair skips a constant
net, so the scan-enable net to more than 4,000 scan flops was left
unbuffered with a slew of 141 ns. The placement script now releases that
case analysis before repair, and runs the electrical repair once more after
legalization. From a clean checkout::

   slice  worst slack max -3.8   tns max -21.5
   core   worst slack max -2.7   tns max -7.6

The global-route estimate at the end of placement shows no overflow in the
slice and 447 in the core (351 on M3 and 96 on M6), which the routing
stage must clear first.

Cell counts
-----------

============ =========== ========== ====== ===== ================
level        synthesized placed     taps   ties  plan
============ =========== ========== ====== ===== ================
slice        30,544      39,627     2,742  2,257 about 25,000
top          28,667      42,707     7,167  4,498 about 15,000
============ =========== ========== ====== ===== ================

Placed counts are without macros. The ties hold the scan inputs of the
scan flops until the chains are stitched, so they will go. Even without
taps and ties the core holds about 170,000 cells against the plan's
115,000. With ``LANES`` = 2 a slice would lose half its lanes but keep its
staging, reduction and control, and the core would miss its 30.72 MS/s,
so ``LANES`` stays at 4. At the top, the rounding of all 32 lane results
of a period in one cycle takes about 10,000 cells, and the port buffers
about 4,000. No SLVT cell is used at either level.

Not checked here: clock trees, hold, routing, overflow and DRC.
