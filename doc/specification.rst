Channel-emulation core specification
====================================

The channel-emulation core applies an 8-tap fading channel to each of the 64
links between 16 base-station (BS) ports and 4 user ports of a massive-MIMO
channel emulator. It runs one direction at a time. In the downlink (DL) the
BS inputs are mapped to user outputs, and in the uplink (UL) the user inputs
are mapped to BS outputs through the transpose of the same matrix. Samples run
at 30.72 MS/s on a core clock of 1.0752 GHz, so every sample period is exactly
35 core cycles. The design is built on ASAP7 as four identical hardened slices
(``emulator_slice``) under a top level (``emulator_core``).

This document is the reference for the RTL, the reference model in
``model/`` and the testbench. The ports, beat layouts, ring frames and
registers are given in ``interface.rst``. It describes release 1.2 and
revision 0xCE02, a metal-only change of the 1.2 layout that adds the switch
overrun flag (Directions) and the identifier 0xCE02. Where the two differ,
the text names the revision. Latency, interval, the ring protocol and its
timing are the same in both. Releases 1.3.1 and 1.3.2 add the core reset
state fix to revision 0xCE02 (Core reset alone, RTL freeze).

Data flow
---------

A sample is complex, with 12-bit two's complement I and Q. A coefficient
entry holds one tap as ``{delay[7:0], Q[11:0], I[11:0]}``. The delay is in
sample periods, from 0 to 255.

Link (u, b), for user u and BS port b, keeps its taps in two places:

========= ======== ============ ===============
direction slice    lane         stream
========= ======== ============ ===============
DL        u        b / 4        b % 4
UL        b / 4    b % 4        u
========= ======== ============ ===============

In DL, BS beat k (BS ports 4k to 4k+3) goes to lane k of every slice, and
slice u sums its four lanes into user output u. In UL, the one user beat
goes to every lane of every slice, and lane l of slice k gives BS output
4k+l. Both directions use the same delay lines, multipliers and
accumulators.

For every period the core computes, for each output port o,

.. math::

   y_o(n) = \mathrm{round}\Big(\sum_{i} \sum_{t=0}^{7} c_{o,i,t}\,
            x_i(n - d_{o,i,t})\Big)

where i runs over the four streams of each contributing lane, c is the
complex tap and d its delay. A sample before the first one written since
the last zero sweep or drain reads as zero.

Each lane has a delay line of four streams by 256 samples, held in two
256-word by 64-bit single-port memories (``fakeram_256x64``). Memory 0
holds streams 0 and 1 in bits 23:0 and 47:24, memory 1 holds streams 2 and
3 in the same bits, and bits 63:48 are written as zero.

Each lane also has a coefficient bank, a 64-word by 64-bit two-port
register file (``fakeregfile_64x64``) with a bit mask. The word address is
``{page, stream[1:0], tap[2:0]}``. Bits 31:0 hold the DL entry and bits
63:32 the UL entry. A lane reads the page that the slot's token names and
takes the half of its direction.

Arithmetic
~~~~~~~~~~

A product is the full complex product of the sample and the coefficient,
``I = xI*cI - xQ*cQ`` and ``Q = xI*cQ + xQ*cI``. Each term is a 24-bit
signed product and each sum fits 25 bits. A lane adds its 32 products into
a 32-bit accumulator (30 bits are reachable), and in DL the slice adds its
four lanes (32 bits are reachable), so no accumulator can overflow.

The output rounding takes a 32-bit I or Q value ``a`` and the shift ``s``
(0 to 31) from the CONTROL register:

.. math::

   y = \mathrm{sat}_{12}\big((a + h) \gg s\big), \qquad
   h = \begin{cases} 0 & s = 0 \\ 2^{s-1} & s > 0 \end{cases}

The sum is formed in 33 bits and the shift is arithmetic, so a value
exactly half way rounds towards plus infinity. The result saturates to
-2048 and 2047. With the reset shift of 11, a single tap of 2047 applied
to a sample gives almost the sample back.

The slot
--------

A slice processes one period of one direction in a 35-cycle slot. A lane
makes 33 delay-line accesses in that slot. Each of its two memories is
written once and read 16 times, because only the memory that holds the
stream being read is enabled.

======= =====================================================
cycle   action
======= =====================================================
0       write the period's four samples at the new write pointer,
        read the coefficient word of MAC 0
1 - 32  read the delay line for MAC 0 to 31 (address = write
        pointer minus the tap's delay), read the coefficient word
        of the next MAC
33, 34  spare
======= =====================================================

MAC i uses stream i / 8 and tap i % 8. The write pointer advances by one
for every slot, so delay 0 reads the sample written in the same slot. The
coefficient word is read one cycle ahead of its delay-line read because
the address depends on the delay in that word. The read data passes the
stream select into a register, then the multiplier takes two stages and
the accumulator adds it in the next cycle.

A slot of the next period can start 35 cycles after the one before. The
last accumulation of a slot ends 4 cycles before the first product of the
next one arrives, so slots never mix.

Each slot carries a token of three bits (direction, coefficient page and
zero input) from its admission to its result. A slot with zero input
writes zeros into the delay lines. A slot therefore never mixes directions
or pages, however the registers change around it.

Latency
~~~~~~~

Latency counts from the clock edge that transfers the last input beat of
a period (E0) to the edge that transfers the output beat that carries its
zero-delay tap. The bound is 49 cycles without contention.

========= ==================================================
edge      stage
========= ==================================================
E0        port register at the die edge
E1        sample bus register at the top, free clock
E2        slice staging register and slot start
E3        delay-line write, coefficient read of MAC 0
E4 - E35  32 delay-line reads
E5 - E36  read data registered after the stream select
E6 - E38  two multiplier stages
E8 - E39  accumulation, the last at E39
E40, E41  DL reduction (UL results pass the same two registers)
E42       first rounding register (shift and overflow test before it)
E43       second rounding register (round increment and saturation
          before it)
E44       output register at the port, valid
E45       DL transfer (user side)
E45 - E48 UL transfers of BS beats 0 to 3
========= ==================================================

The measured latency is 45 cycles in DL and 48 in UL, a margin of 4 and 1
cycles. The rounding takes two registers beside its slice. A whole rounding
after the slice's result pins does not fit the 511 ps that the top has on
that path, and the increment and saturation (about 450 ps at SS) cannot
share a cycle with the wire to a port either, because a port can be up to
about 400 um away at the far die edge. The first register therefore takes
the shift and the overflow test, the second the increment and saturation,
and only wire runs from the second to the port buffers and output
registers. The sample bus register at E1 is one cycle more than the first
plan. It lets the enable of a gated slice be set from a registered valid
one cycle ahead, so no path runs from an input pin across the die into a
clock gate within one cycle. Every wire across the die (broadcast,
crossbar, results) then has one full cycle.

Throughput
~~~~~~~~~~

A slot starts no earlier than 35 cycles after the one before, so every
output port delivers one period each 35 cycles when its input keeps up.
Each output port buffers two periods. A slot is admitted only against an
output credit, and the credit count includes slots in flight, so
back-pressure stalls admission and never overwrites a result. A UL result
leaves up to 48 cycles after admission, more than one period, which is why
two periods are needed for the full rate.

Behind the buffer, each port has an output stage of two beat registers.
The pin register drives the data pins directly, and a spare register holds
a beat that arrives while the pin beat waits for ready. The buffer moves a
beat into the stage whenever the stage has a free register, as a registered
flag tells it. The spare register loads on that move alone, and the sink's
ready only decides when the pin register takes the next beat, from the
spare register or straight from the buffer. A period's credit returns when
its last beat is presented at the pins, as with a single output register.
Each credit therefore still stands for at most one buffered period, and the
spare register only holds what the buffer would otherwise have held.

Coefficient updates
-------------------

The snapshot link delivers a coefficient snapshot of 512 taps in 128
beats. The top keeps three snapshot banks, each two 128-word by 64-bit
register files side by side (``fakeregfile_128x64``), so a 128-bit link
beat is one word. Every admitted slot, data or drain, counts in a slot
index that starts at 0 after a core reset.

Steps
~~~~~

A step starts at the admission of each slot whose index is a multiple of
64. At a step the interpolator computes one coefficient set of 512 taps,
one tap per cycle, as

.. math::

   c = A + \big((B - A) \cdot j\big) \gg s

for I and Q apart, where j is the step within the snapshot interval
(0 to 2^s - 1) and s is the interpolation field of CONTROL, sampled at the
first step of each interval. The product is signed and the shift is
arithmetic. The result lies between A and B, so it needs no saturation.
The delay is taken from A. Each interpolated tap is written into the next
page of its DL lane and of its transposed UL lane in the same cycle.

The set computed at step k (the admission of slot 64k) is used by slots
64k+32 to 64k+95. The page swap happens at the admission of slot 64k+32,
for every lane at once, and only if a set was computed at step k. The set
takes about 520 cycles, and slot 64k+32 cannot be admitted earlier than
1,120 cycles after slot 64k, so the set is always complete before it is
used. When traffic stops, slots stop, and so do steps.

Snapshot banks
~~~~~~~~~~~~~~

The banks take the roles A, B and write. A snapshot is written into the
write bank. It becomes pending when its beat 127 arrives with
``snapshot_last``. While a snapshot is pending, ``snapshot_ready`` is low,
so a second snapshot waits at the link until the first is used.

At a step:

* Before any snapshot has been used, a pending snapshot becomes both A and
  B, j is 0, and the first set is computed. With none pending, no set is
  computed, and the lanes keep the zero coefficients of the sweep.
* At the first step of an interval (j wraps to 0), a pending snapshot
  moves in: A takes B, B takes the new bank, and the bank that was A
  becomes the write bank. Without one, A takes B (the set holds at B) and
  the underrun counter counts one.
* Otherwise j advances by one.

A snapshot still being written when its interval ends is not pending, so
that interval ends in an underrun and the snapshot moves in at the next
interval end. The banks never change role while a snapshot is being
written into one of them, since the write bank is never A or B.

A snapshot of the wrong length is discarded and counted. A beat with
``snapshot_last`` before beat 127 ends it. Beat 127 without
``snapshot_last`` ends it too, and the link then drops beats up to and
including the next one with ``snapshot_last``.

Crossbar
~~~~~~~~

The interpolator walks the taps in snapshot order, tap number
``n = ((u * 16 + b) * 8) + t``. Both targets of a tap can fall in one
slice on different lanes (u = b/4 and b%4 different from u, 96 taps of a
set), so each slice's write port carries a DL target and a UL target, each
with its own lane and stream, sharing data, tap and page. Four links,
(u, b) = (0,0), (1,5), (2,10) and (3,15), have both targets in one word,
which is written once with both halves enabled.

Directions
----------

The core starts in DL after a core reset. A ``tdd_strobe`` pulse writes
``tdd_uplink`` into the requested-direction register. Whenever the request
differs from the running direction, the core switches as follows.

1. The input side closes at the next period boundary. A partial period is
   given 35 cycles in which its port is ready. If it is still incomplete,
   it is discarded and counted. A beat 0 inside those 35 cycles starts a
   new period in the same window, so a restart in the last cycle of the
   window counts two discarded periods.
2. 256 slots with zero input run in the old direction. They drain the
   delay tail to the old direction's output port and clear every delay
   line. These outputs must be accepted like any others.
3. At the end of the drain the core compares the request again. If it
   still differs, the running direction changes and the new side's input
   opens. Otherwise the old side opens again. A request that arrives
   during a drain is therefore never lost.

A direction switch does not touch the slot index, the steps or the pages.
A strobe during the zero sweep after a core reset is kept, and its drain
runs once the sweep has ended.

Switch overrun (revision 0xCE02)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In 1.2 a strobe during a switch only rewrites the requested direction. A
test system that switches faster than the core can follow then sees a
switch come late or merge with the next, and nothing tells the host.
Revision 0xCE02 adds a sticky flag for this, SWITCH_OVERRUN in STATUS bit
7. The rules at the register, with the exact edges and the bench runs that
show them, are in ``interface.rst`` (Switch overrun).

The flag watches the request, not the strobe. ``direction_control`` gives
``switching``, high while its state is closing or draining. The register
file keeps ``requested_previous``, a copy of ``requested_uplink`` one cycle
older, and sets ``switch_overrun`` in every cycle in which the two differ
while ``switching`` is high. A write of STATUS clears it, a set in the same
cycle wins, and the core reset clears it.

Take a drain whose last slot is admitted on edge X. A strobe to DL taken on
X changes ``requested_uplink`` on X. In the cycle after X the copy still
holds UL and the state is still draining, so the flag is set on X+1. That
is also the edge on which the drain ends, and the comparison there already
takes DL, so the flag reports a change that came in time. A strobe taken on
X+1 is first seen in the open state. It starts a switch and sets nothing.

A strobe held high for three edges with a new direction writes the new
value on its first edge, in the open state, and the same value on the next
two, while the side closes. A flag set by the strobe would count those two
edges as an overrun although nothing came late. Sampling the strobe would
also need a flop in the north band, next to the tdd pins and the request
register, or two spare stages on the strobe's input path, which missed its
510 ps budget when the request register stood in the south band
(``flow/core_floorplan.tcl``). Both flops of the flag are spare flops of
the south band, next to the register file and the direction control, and
they are plain flops, so they join no scan chain. The copy has no reset,
because a core reset holds the request at DL and the state open, so the
copy equals the request before the reset ends.

Reset
-----

Both resets, ``core_rst_n`` and ``ring_rst_n``, are active low, asserted
asynchronously and released through a two-flop synchronizer in their own
domain. Every other flop has a synchronous reset or none.

The core synchronizer drives one plain register per unit of the top
(``bs_port_reset_n``, ``sweep_reset_n``, ``clock_control_reset_n`` and so
on), and each unit takes its synchronous reset from its own register, placed
among its loads. Every unit therefore sees the reset assert and release in
the same cycle, one cycle after the synchronizer, and no synchronous reset
path crosses the die from the synchronizer. The slice resets are registered
from ``clock_control_reset_n`` beside each slice and once more inside it, so
a slice leaves reset two cycles after the top's units. The rounding units
take their reset registers from ``clock_control_reset_n`` as well, so they
enter and leave reset one cycle after the other units and one before the
slices. A result that a slice loads on its last edge before the reset is
then cleared in the rounding units, and a result that already passed them
is cleared in the ports, so nothing in flight at a core reset leaves the
core after it. Synthesis removes the
registers of ``u_rounding1`` and ``u_rounding2`` because their reset only
clears valid flags that nothing reads.

No port accepts a transfer while the logic behind it is in reset. Every
output pin is driven by a register placed beside it, and the only logic
allowed after that register is the reset gate of the ready and valid
outputs. Each ``*_ready`` and ``*_valid`` output is its register ANDed with
a release flop of its port group, placed beside the group's pins. The
release flop is cleared asynchronously by the reset pin. In the core domain
it takes its unit's reset register ANDed with the synchronizer's output as
D, so the outputs fall with the pin and are released one cycle after their
unit. The AND keeps the flop cleared after a pin pulse shorter than one
cycle, which the unit's register only sees at the next edge. The ring group
takes the ring synchronizer's output as D. The ready and valid
registers are still held in reset in that cycle, so the extra cycle never
shows at the pins. No reset net therefore runs across the die to an output
within one cycle. The release flops count as synchronizer stages and stay
out of the scan chains.

======================= ================================= =============================
output                  driving register                  reset gate
======================= ================================= =============================
``bs_in_ready``         ``bs_in_ready_register``          ``u_reset_sync_bs_out``
``bs_out_valid``        ``bs_out_valid_register``         ``u_reset_sync_bs_out``
``bs_out_data[97:0]``   BS pin register (``bs_port``)     none
``user_in_ready``       ``in_ready`` (``user_port``)      ``u_reset_sync_user_out``
``user_out_valid``      ``out_loaded`` (``user_port``)    ``u_reset_sync_user_out``
``user_out_data[95:0]`` user pin register (``user_port``) none
``snapshot_ready``      ``snapshot_ready_register``       ``u_reset_sync_snapshot_out``
``ring_out_valid``      ``ring_out_valid_register``       ``u_reset_sync_ring_out``
``ring_out_data``       ``ring_out_data`` (ring stage)    none
``scan_out[15:0]``      last scan flop of a slice chain   none
``scan_out[19:16]``     last flop of a top-level chain    none
======================= ================================= =============================

The bits above 97 of ``bs_out_data`` and above 95 of ``user_out_data`` are
tied to zero. The top-level chains are stitched after placement, so the
synthesized netlist still ties ``scan_out[19:16]`` low.
``scripts/output_drivers.py`` lists the driver of every output bit in a
netlist and fails on any other structure.

Core reset alone
~~~~~~~~~~~~~~~~

Every ``core_clk`` flop returns to its reset value. All delay lines and
coefficient banks are then swept with zeros in 256 cycles, since the
memories power up random. The input ports and the snapshot link stay not
ready until the sweep ends, on the edge that ``interface.rst`` gives
(Ports). All snapshot banks become empty, the direction returns to DL, the
registers return to their reset values and the counters clear. Output
beats waiting in the core are lost.

The ring keeps forwarding frames. Frames addressed to the chip are
answered as refused from the reset until the sweep ends, an outstanding
register access is dropped, and read data not yet delivered is dropped.
The core side ignores the request line until the sweep ends, and after it
until it has seen the line low.

The core's reset state reaches the ring domain through a two-flop
synchronizer from the flop ``core_held``. The core synchronizer's output
sets it asynchronously, so it needs no ``core_clk`` edge. The ring side's
synchronized copy returns into ``core_clk`` through a second two-flop
synchronizer (``core_held_seen`` of ``register_ring``), and ``core_held``
clears on the first edge after the sweep at which that copy has been seen
set. With both clocks running that is one cycle after the sweep ends, at
least 12 ring cycles after the reset. The ring side therefore sees every
core reset: the shortest, one asserted while ``core_clk`` is stopped or has
not yet started, and one asserted while ``ring_clk`` is stopped. In the
last case ``core_held`` stays set after the sweep until ``ring_clk`` runs
again. The ring side then drops its request and its held read data on the
third ring edge after the restart, and its answers carry CORE_RESET for a
few ring cycles more, until ``core_held`` has cleared and that has crossed
back. What a frame whose byte 0 comes on one of the first three edges
after the restart may carry is given in ``interface.rst`` (Register ring).
The core side's acknowledge is cleared only on ``core_clk`` edges and may
hold any value while ``core_clk`` is stopped, so the answer's BUSY bit is
masked while the ring side sees the core in reset. Like the release flops,
``core_held`` and the stages of both synchronizers count as synchronizer
stages and stay out of the scan chains.

At power-up with ``ring_clk`` running and ``core_clk`` not yet started, a
POLL or a WRITE is answered with CORE_RESET alone. ``tests/power_up``
runs this case on the RTL ahead of the ``ring`` and ``conflicts`` cases,
with the flops powering up as zeros, as ones and at random, and the 0xCE02
sources fail it. It is not run on a netlist.

In release 1.3.1 ``core_held`` clears one cycle after the sweep whether or
not the ring side has seen it. A core reset while ``ring_clk`` is stopped
with a register access outstanding then leaves the ring side's request up
or its read data held: every later answer carries BUSY, or the first one
READ_VALID, until ``ring_rst_n`` is pulsed. The same holds for the 1.2 top
and revision 0xCE02 before release 1.3.1, where the flag is the
sweep flag itself, a plain ``core_clk`` register set on the second edge of
the reset. A core reset asserted while ``core_clk`` is stopped then reaches
the ring side only once the clock runs, and until then a WRITE is accepted
and lost when the sweep clears the registers. At power-up with ``ring_clk``
running first, the answers depend on the power-up state of that flag and
of the acknowledge.

Ring reset alone
~~~~~~~~~~~~~~~~

The ring side forgets its address, its outstanding request and any read
data not yet delivered, and ``ring_out_valid`` falls. A frame in transit is
lost. The ring takes bytes again from the third ``ring_clk`` edge after
``ring_rst_n`` rises. The datapath and the registers are not touched. A
register access whose request was raised before the reset may or may not
be performed, and it is performed at most once. The ring side's flops
take the reset on their first ``ring_clk`` edge, so a ring reset while
``ring_clk`` is stopped acts before the first byte after the restart. The
core side lowers its acknowledge once it has seen the request low, on
``core_clk`` edges, so after a ring reset while ``core_clk`` is stopped the
ring answers BUSY until ``core_clk`` runs again.

Clocks and gating
-----------------

=========== ========= ============== =========================
clock       period    mode           source
=========== ========= ============== =========================
core_clk    0.930 ns  func           pin, middle of south edge
ring_clk    20 ns     func           pin, south edge
both        10 ns     shift          the same pins
=========== ========= ============== =========================

``ring_clk`` is asynchronous to ``core_clk``. The only crossing is the
register ring's four-phase request and acknowledge through two-flop
synchronizers, with address and data held stable while the request is up,
as in the Test Pattern Generator crossing of "High-Speed Serial
Interfaces for Event-Driven Neuromorphic Systems", Section III. The read
data returns held stable while the acknowledge is up. The core's reset
state enters the ring domain through a synchronizer as well.

Each slice gates its whole tree with one clock gate at its clock port. Its
enable comes from a top register placed next to that slice. The top raises
it one cycle before the slice needs its clock, on a registered input valid,
a slot in flight or a coefficient write, and holds it 8 cycles after. The
top gates its snapshot store, interpolator, crossbar, rounding and output
buffers in the same way.

Every need reaches ``clock_control`` as a single flop of the unit that
raises it, with no logic after it, because several of them cross the die
to enable registers beside the slices. The needs are ORed only in
``clock_control``. A flag that used to be a reduction of other registers
(the crossbar's write enables, the interpolator's pipeline, the flight
counters) is now registered from the next values of those registers, so it
is high in exactly the same cycles as before. The slice branch takes the
two north coefficient needs in the same way, as one free-clock register
``coefficient_busy`` in ``emulator_core`` set from the next busy values of
the interpolator and the crossbar. No gate of the slice enables then has an
input in the north band, and only the north branch sees the two unit flags.

================== ======================================= ========================
need               flop                                    branches
================== ======================================= ========================
BS beat stored     ``bs_beat_valid`` (``bs_port``)         slice
user beat stored   ``user_beat_valid`` (``user_port``)     slice
drain slot         ``drain_start`` (scheduler)             slice
DL slot in flight  ``downlink_in_flight`` (scheduler)      slice, rounding, user buffer
UL slot in flight  ``uplink_in_flight`` (scheduler)        slice, rounding, BS buffer
interpolation      ``busy`` (``interpolator``)             north
coefficient write  ``busy`` (``coefficient_crossbar``)     north
coefficient busy   ``coefficient_busy`` (top)              slice
snapshot write     ``write_busy`` (``snapshot_store``)     north
step               ``step_request`` (scheduler)            north
set start          ``set_start`` (``snapshot_store``)      north
================== ======================================= ========================

A snapshot beat passes a free-clock register and
is written into its bank two cycles after its transfer. The port registers of every interface, with their valid and
ready logic, the sample bus register, the scheduler, the register file,
the core side of the crossing and the gate control run on the free clock,
so the first beat after an idle gap is captured and an output beat that
waits for ready is sent exactly once. Every enable is forced on while the
synchronized core reset is asserted, for 8 cycles after its release and
during the sweep, so that synchronous resets reach gated flops.

Idle means the streams stopped and updates paused, with the ring running.
Standard-cell power in idle must be at most 15% of full load.

Scan
~~~~

Each slice has four chains (``scan_in[3:0]``, ``scan_out[3:0]``). The core
threads them to its ports 0 to 15 (slice k on ports 4k to 4k+3), adds
three chains of its own ``core_clk`` flops on ports 16 to 18 and one of
``ring_clk`` flops on port 19, and shifts at 100 MHz with every clock gate
opened by ``scan_en``. The reset synchronizers and crossing synchronizers
stay out of the chains. The chains are stitched by location after
placement. In revision 0xCE02 the two flops of the switch overrun flag are
spare flops, which are not scan flops, so scan does not reach them.

Planned size
------------

The first estimate put the core at about 115,000 standard cells, 25,000 in
each slice and 15,000 at the top. Synthesis of the RTL of commit c0df67d
(``make synth``, statistics in ``build/slice/synth/reports/stat.txt`` and
``build/core/synth/reports/stat.txt``) gives more at both levels, and
nearly twice the estimate at the top. We now plan on the synthesized counts.

=================================== ============== ===========
level                               first estimate synthesized
=================================== ============== ===========
slice                               25,000         30,544
top                                 15,000         28,551
whole core (four slices and top)    115,000        150,727
=================================== ============== ===========

These are standard cells of the flat netlists. The Yosys statistics list 12
more cells in a slice (its memories) and 10 more at the top (the six
snapshot banks and the four slices), which are macros. The sign-off
ceilings on synthesized cells (key ``cells`` in
``signoff/slice.limits.toml`` and ``signoff/core.limits.toml``) leave room
above these counts.

The RTL of revision 0xCE02, synthesized with the same command by ``make
eco-synth`` (``build/eco/synth/cells.txt``), gives 28,577 cells at the top,
4,080 of them flops and clock gates, against 28,534 and 4,078 for the 1.2
top of the release build (``build/core/synth/cells.txt``). The two extra
flops are the flag and the copy of the request. The layout takes the
change from spare cells, and this netlist serves only the sign-off's
comparison with the RTL.

Cells by unit
~~~~~~~~~~~~~

To see where the cells go, ``scripts/unit_cells.py`` synthesizes each level
again with the steps and libraries of ``flow/synth.tcl``, but keeps every
unit one level below the level's top as a module of its own and flattens
everything below it into the unit. It then counts the cells of each unit
and puts the flat count from ``make synth`` beside their sum. The tables
are regenerated from a checkout with::

    make synth
    TMPDIR=/tmp python3 scripts/unit_cells.py

which writes ``build/unit-cells/slice.txt`` and
``build/unit-cells/core.txt`` from two Yosys runs on two threads.
``tests/cases/unit_cells/run.sh`` shows the script stopping on a statistics
line it cannot parse, a missing source and a missing Liberty file.

Note that keeping the units apart costs cells, because synthesis can no
longer optimize across their ports and ABC maps each unit alone. The sums
come out 7.2% above the flat count in a slice and 11.6% above it at the
top. Most of the extra cells are NAND2, AOI21 and OAI21 gates where the
flat netlists use AO21 and AND gates. The flop counts agree in the slice
and differ by 16 at the top. A unit's count is therefore best read as its
share of the level, and the flat counts above stay the planned size.

In a slice the four lanes hold 83% of the cells and the reduction 15%. A
lane is mostly its complex multiplier (four 12 by 12 products in two
stages) and its two accumulators, and the reduction adds the four lane
accumulators in two register stages. The table below was generated by
``python3 scripts/unit_cells.py`` (``build/unit-cells/slice.txt``).

=================== ======================= ====== ===== ===== =========== ======
unit                module                   cells share flops clock gates macros
=================== ======================= ====== ===== ===== =========== ======
u_lane0             lane                     6,766 20.7%   378           0      3
u_lane1             lane                     6,766 20.7%   378           0      3
u_lane2             lane                     6,766 20.7%   378           0      3
u_lane3             lane                     6,766 20.7%   378           0      3
u_reduction         slice_reduction          5,033 15.4%   516           0      0
u_coefficient_write slice_coefficient_write    442  1.3%    46           0      0
u_sequencer         slice_sequencer            179  0.5%    46           0      0
(own logic)         emulator_slice              27  0.1%     5           1      0

total, units kept                           32,745       2,125           1     12
total, flat                                 30,544       2,125           1     12
=================== ======================= ====== ===== ===== =========== ======

At the top, the four rounding units hold 14,552 of the 31,851 cells (46%).
Each one shifts, rounds and saturates the eight I and Q results of its
slice with a shift of 0 to 31 in two register stages, which takes eight
wide shifters with their overflow tests and rounding adders. The BS port
follows with 16%, and most of its 1,082 flops hold the two-period buffer of
UL results and the output stage. With the interpolator (11%), the user port
(8%) and the period scheduler (6%) these units hold 87% of the top. The
snapshot store, crossbar, register file, ring, control and reset logic
share the other 13%. In the table the four slices count as macros of the
top's own logic. The table below was generated by
``python3 scripts/unit_cells.py`` (``build/unit-cells/core.txt``).

========================= ==================== ====== ===== ===== =========== ======
unit                      module                cells share flops clock gates macros
========================= ==================== ====== ===== ===== =========== ======
u_bs_port                 bs_port               5,125 16.1% 1,082           0      0
u_rounding0               output_rounding       3,638 11.4%   225           0      0
u_rounding1               output_rounding       3,638 11.4%   225           0      0
u_rounding2               output_rounding       3,638 11.4%   225           0      0
u_rounding3               output_rounding       3,638 11.4%   225           0      0
u_interpolator            interpolator          3,498 11.0%   386           0      0
u_user_port               user_port             2,576  8.1%   493           0      0
u_period_scheduler        period_scheduler      2,035  6.4%   465           0      0
u_snapshot_store          snapshot_store        1,506  4.7%   308           0      6
u_coefficient_crossbar    coefficient_crossbar    857  2.7%   177           0      0
u_register_file           register_file           832  2.6%    88           0      0
u_register_ring           register_ring           496  1.6%   102           0      0
u_direction_control       direction_control       144  0.5%    19           0      0
u_clock_control           clock_control           138  0.4%    35           7      0
u_reset_sync_bs_out       reset_release             6  0.0%     1           0      0
u_reset_sync_user_out     reset_release             6  0.0%     1           0      0
u_reset_sync_core         reset_synchronizer        5  0.0%     2           0      0
u_reset_sync_ring         reset_synchronizer        5  0.0%     2           0      0
u_reset_sync_ring_out     reset_release             4  0.0%     1           0      0
u_reset_sync_snapshot_out reset_release             4  0.0%     1           0      0
(own logic)               emulator_core            62  0.2%    10           0      4

total, units kept                              31,851       4,073           7     10
total, flat                                    28,551       4,057           7     10
========================= ==================== ====== ===== ===== =========== ======

Cells added in layout
~~~~~~~~~~~~~~~~~~~~~

Scan flops take the place of the flops, and layout adds port buffers,
clock-tree buffers, hold and repair buffers, and tap and fill cells. The
first full pass to GDS (``runs/route.rst``) routed 37,022 standard cells in
a slice and 36,076 at the top, without taps and fill, so 184,164 in the
whole core. That is roughly a fifth more than the synthesized counts in a
slice and a quarter more at the top.

Spare cells
-----------

Both levels carry groups of spare cells, so that a logic fix found after
the base layers are frozen can be made by changing metal and vias alone
(doc/integration.rst, Spare cells).

Mix
~~~

A group holds 17 cells, chosen from the libraries that the flow reads
(``flow/spare_mix.tcl``; ``flow/spares.tcl`` looks each one up and stops
the placement if one is missing):

=============================== ===== =====================================
cell                            count why
=============================== ===== =====================================
``INVx2``, ``INVx4``            2, 1  inversion, and a stronger driver
``BUFx2``, ``BUFx4``            1, 1  delay, and a driver for a long wire
``NAND2x1``, ``NOR2x1``         2, 2  any function, two of each
``AOI21x1``, ``OAI21x1``        1, 1  and-or and or-and terms in one cell
``AOI22x1``, ``OAI22x1``        1, 1  with an inverter, a 2:1 multiplexer
``XOR2x2``                      1     parity, compare and counters
``DFFHQNx1``                    2     a register, as the design's
``DFFASRHQNx1``                 1     a register with asynchronous reset
=============================== ===== =====================================

Gates are of the R flavour, which synthesis maps the logic to, and flops of
the L flavour, which it maps every flop to. The kit has no 2:1 multiplexer
cell (the query finds none); AO22 or AOI22 with an inverter serves. The
spare flops are plain flops, not scan flops: a flop added by a metal-only
change joins no chain, and a scan flop outside the chains would fail the
chain check. No clock gate is carried; a fix that needs one gates the data
with a spare gate instead.

Each group has its own tie cells, three ``TIELOx1`` and one ``TIEHIx1``,
with at most 16 inputs on one tie. Every input is tied low but ``SETN`` of
the asynchronous flop, which is tied high, so that flop is held in reset
and its output is constant. The other flops have their clock and data
tied low, so no spare toggles, and no spare pin is on a clock net. Outputs
are left open. Spares and their tie nets are do-not-touch, so repair,
resizing and buffer removal leave them alone, and they are fixed in place
after the first legalization.

Spread and amount
~~~~~~~~~~~~~~~~~

No point of a standard-cell row may lie farther than 30 um from the centre
of a complete group. The bound follows from the wires of a fix at the
period of 0.930 ns: a spare at 30 um takes two wires of up to 42 um
(Manhattan) into the path, each about 7.3 fF and 1.4 kOhm on the kit's
average signal layer (``setRC.tcl``), or 5 ps of wire delay. Driven by an
x1 gate (NAND2x1 at SS: 6.4 ps per fF) such a wire adds about 47 ps, and
driven by the spare ``BUFx4`` (1.6 ps per fF) about 12 ps, so a fix
through one spare costs about 0.1 ns at SS, a ninth of the period, and a
fix on a path with less slack drives its longer wire with the spare
buffer. At 25 um the top would need about 60 groups (3% of its cells),
because its rows are bands 15 to 48 um wide.

``scripts/spare_targets.py`` places the groups' centres on the rows of the
floorplan, outside the macros with their halos and the hard placement
blockages: a greedy cover, each centre the one that reaches the most row
points not yet within 28 um (the bound less 2 um for legalization and the
group's size), then any centre that reaches only points that others
reach is left out; each fence that holds no centre gets one; and where
fewer than the level's least count result, the cover is made again with a
smaller reach. The slice asks for 30 groups at least, and the top for
none beyond what the bound needs. In development runs of the floorplans
this gave 33 groups in a slice (561 spare cells, about 1.6% of its
cells) and 45 at the top (765, about 2.2%); the spare check on the release
build gives the figures that count.

A group is about 2.6 um2 with its ties. In a slice, 33 groups add about
84 um2, 0.4 points of utilization on the 19,771 um2 core.

Where they enter
~~~~~~~~~~~~~~~~

The spares are added to the database in the placement stage, after global
placement, and legalized with the other cells. They are not in the
synthesized netlist. The sign-off tool's ``equiv`` and ``rtl`` checks then
compare the final netlist, spares included, with a netlist and RTL that
have none: a spare output left open is in no compared cone, and any spare
wired into the logic would be a difference that both checks report.
``structure`` sees the open outputs as unconnected pins, not as
constant-output or unread nets, so no check needs to be told of the
spares. This was seen on a development copy of the routed slice with 32
groups added: ``structure``, ``equiv``, ``clocks`` and ``constrained``
passed without any setting. Entering at synthesis would have kept
them in both netlists, where ``equiv`` compares each spare with itself.

Floorplan
---------

Utilization counts standard cells (scan, taps, tree and repair buffers,
no fill or decap) and macros over the core area.

Slice
~~~~~

The macros of a slice take 6,554 um2 (eight delay lines of 16.72 by
42.0 um and four coefficient banks of 8.36 by 28.0 um). With about
the 4,124 um2 of cells measured after the first placement (with scan, taps,
repair buffers and an allowance for the clock tree) at 54%, the slice core
is 19,770 um2. Four lanes on a 42.48 um pitch with an 18.9 um south strip
and a 9.57 um north strip set its height at 197.91 um, so it is 99.90 um
wide, and the die adds 1.08 um above and below for the pins. The lane
pitch leaves 0.48 um between stacked memories, because a wire on a pin at
a memory's foot is otherwise closer to the memory below than M4 spacing
allows. The eight delay-line macros stand in two columns of four along the
west and east edges. The west column is mirrored so that every pin edge
faces the lane logic between them. Lane l sits between its two macros at
the same height, with its coefficient bank beside it. A south strip holds
the staging registers, the reduction and the result registers next to the
south-edge pins (samples in, results out, clock, reset, scan), and a north
strip holds the coefficient write decode next to the north-edge pins. A
slice routes on M1 to M6 and has its supply pins on M6.

Slice area
~~~~~~~~~~

At 54% the slice has 4,122 um2 for every standard cell on its 19,771 um2
core, taps and spares included, next to 6,554 um2 of macros (Outlines
gives the measure). The routed 1.2 slice holds 4,480 um2, 358 um2 over.
``make slice-area`` (``scripts/slice_area.py``) splits a placed or routed
slice by class and by unit against its synthesis netlist, with areas from
the cells' LEF footprints. The routed 1.2 slice and the 1.4 slice of the
release run (runs/closure.rst, Release 1.4 run; the same as attempt 4),
each against its own synthesis:

=============================================== ========= ====== ========= ======
\                                               1.2              1.4
----------------------------------------------- ---------------- ----------------
class                                           synthesis routed synthesis routed
=============================================== ========= ====== ========= ======
flops and clock gate at their synthesis masters     619.9  619.9     619.9  619.9
scan twins and flop sizing                              0  156.3         0  156.0
logic at its synthesis masters                     2961.9 2909.7    2288.8 2224.1
logic upsized, resized or Vt swapped                    0    4.9         0   40.2
tie cells                                               0    5.6         0    5.6
clock tree                                              0   41.5         0   41.5
hold buffers                                            0   82.7         0   89.4
port buffers                                            0   26.0         0   29.6
repair buffers and clones                               0  469.1         0  358.8
taps                                                    0   79.8         0   79.8
spare cells and their ties                              0   84.2         0   84.2
standard cells                                     3581.9 4479.7    2908.7 3729.1
utilization, spares included                              55.81%           52.01%
=============================================== ========= ====== ========= ======

=================== ========= ====== ========= ======
\                   1.2              1.4
------------------- ---------------- ----------------
unit                synthesis routed synthesis routed
=================== ========= ====== ========= ======
four lanes             2741.3 3232.3    2209.8 2637.1
u_reduction             239.4  268.7     200.9  225.3
u_coefficient_write      16.8   31.3      16.3   34.0
u_sequencer               9.7   12.0       9.5   12.1
slice registers         554.9  646.0     452.8  530.7
shared                   19.8  125.5      19.4  126.0
taps and spares             0  164.0         0  164.0
=================== ========= ====== ========= ======

Areas are in um2. A unit holds its flops and the cells whose outputs reach
only its registers, and a cell that reaches several units is shared. The
clock tree, the hold buffers, the taps, the scan twins and the spares are
not levers: the hold buffers sit behind slice inputs whose FF hold the top
relies on. That leaves the logic, mapped from synthesis, and the repair
buffers that placement adds to it. Of the repair buffers, 400 um2 come
from the timing-driven global placement, which keeps the buffers of its
own repair, almost all on nets of four loads or fewer within 50 um. Left
out, those buffers came back as 55 ps of setup at placement, so they are
the price of the logic's speed rather than of wire.

The logic is the lever. Synthesis maps it with the kit's x1 and larger
cells alone, since the platform bars every *xp* cell, so each two-input
XOR is an ``XOR2x2`` of 0.160 um2 where an ``XOR2xp5`` of 0.087 um2
would do, and the lanes' products and sums are mostly such gates. In
release 1.4 the slice's synthesis also takes the xp5 and xp67 cells (not
the weaker xp33, xp25 and xp2, and not the delay cells). In a synthesis
trial this took the logic from 3,449 to 2,776 um2 by the Liberty areas,
and in placement the standard cells from 4,342 to 3,519 um2, with setup
at -4.9 ps after the placement's repair (1.2: +0.2 ps) for the later
stages to close. The RTL does not change.

Two things of the 1.2 slice must stay, because the top was closed against
them. Flat timing counts the top's port budgets from the mean clock
arrival over every register, most of them in the slices, and the top's FF
hold at the slice pins rests on the slice's Liberty hold arcs. A slice
placed afresh moved its mean arrival by 5.7 ps at SS and raised 171 of
312 FF hold values, by up to 49 ps. So the 1.4 slice's flops take their
1.2 places (``area/flops_1.2.txt``) and the tree is built over the same
sinks, and global routing gives each data input the FF hold slack that it
had in 1.2 (``area/port_hold_1.2.txt``) with a hold buffer between the pin
and its port buffer, where the pin drives one cell and the input's setup
at SS keeps 20 ps (``area/input_hold.tcl``). Before that, every input pin
whose nearest load lies more than 10 um inside gets its port buffer back
at the pin, because the top's drivers were sized for 1.2's pin
capacitance. ``make compare-slice-views``
holds the mean, earliest and latest register arrival at SS and FF within
3 ps of 1.2's and every FF hold value at or below 1.2's. In the release
run the mean and earliest arrivals keep within 1.6 ps, but
the latest is 10.4 ps later at SS, on leaves whose trunk the router laid
on lower metal, and 77 of 312 FF hold values stay above 1.2's, on inputs
whose setup cannot take the delay (runs/closure.rst, Release 1.4). These
are the project's own targets and stand in signoff/pending; the 1.4 top's
sign-off and flat timing, which judge their effect at the top, pass.

Core
~~~~

The core is 463.43 by 282.96 um (1.64 to 1), from 18 + 4 x 99.90 + 3 x 10 + 18 um across and 45 + 200.07 + 40 um high. The four slices stand in one
row, slice 0 in the west, with 10 um channels. An 18 um west column holds
the BS ports, an 18 um east column the user ports, a 40 um north band the
snapshot port, the six snapshot register files, the interpolator and the
crossbar, and a 45 um south band the sample buses, the rounding beside
each slice, the scheduler, the ring logic and the register file. M7 runs
vertically, so horizontal top wires cannot cross a slice and run in the
bands. Every slice pin faces a band. The top routes on M1 to M7, and M8
and M9 carry power.

Outlines
~~~~~~~~

These outlines follow from the measured cell area at 54% slice utilization
and from the channel width, and they join the limits at RTL freeze.

=========== ======================= =======================
level       core (um)               die (um)
=========== ======================= =======================
slice       99.90 x 197.91          99.90 x 200.07
core        463.428 x 282.96        465.588 x 285.12
=========== ======================= =======================

The core is 1.64 to 1. The slices stand on a 0.432 um grid, so the
channels between them are 9.83 to 10.26 um wide.

The slice's 54% is measured on the routed slice, over its core area of
19,771 um2 (not the die): every standard cell counts (logic, scan flops,
clock-tree, hold, port and repair buffers, ties, taps and spares, but no
fill or decap), and so do the 6,554 um2 of macros. That leaves 4,122 um2
for standard cells. ``make checks-slice``, ``make slice-area`` and the
sign-off's ``utilisation_pct`` give the same figure. The outline was sized
at the first placement, and closure then added cells, so the 1.2 slice
came to 55.81% routed; release 1.4 brings it back to 52.01% on the same
outline (Slice area).

Timing budgets
--------------

Every slice input is captured by a flop next to its pin, and every slice
output comes from a flop next to its pin. A slice port gets 45% of the
period inside the slice and 55% (511 ps) for the top's wire. The slice's
clock-enable port is the exception, because it feeds the clock gate at the
root of the slice tree and so loses the whole insertion delay. It gets 15%
(140 ps) outside, and its top register sits next to the slice pin.

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, 28 ps of setup
uncertainty and 8 ps of hold uncertainty. Hold is also met at FF. Flops
and clock buffers are LVT, logic is RVT and LVT, and SLVT is used only on
critical paths, at most 25% of each level's cells.

Power grid
~~~~~~~~~~

Each slice has M1 and M2 followpin rails and M5 and M6 straps. The top
adds M5 and M6 in its own area, M7 straps over everything and an M8 and
M9 mesh fed at a flip-chip bump array on M9. The static drop limit of 2.5%
is split as 0.8% inside a slice and 1.7% at the top.

The bumps stand on a 40 um square grid centred on the die, 12 columns by 7
rows on the 465.59 by 285.12 um die, with VDD and VSS alternating like a
checkerboard and VDD at the south-west corner. Each bump has a 16 um square
pad, which lands on every M9 strap of its own net beneath it. The M8 and M9
straps are 1.6 um wide in VDD and VSS pairs every 10 um, so that every pad
covers at least one strap of its net. Sign-off feeds the top's grid at
points 4 um apart along those straps under each pad, which
``scripts/bump_sources.py`` writes into ``signoff/core.bumps.toml`` from the
core's grid. A slice is fed through its M6 supply pins. The analysis assumes
1.2 mW for each ``fakeram_256x64`` and 0.8 mW for each register file.

Memories
--------

======================= ======================== ===== ==============
use                     macro                    count size (um)
======================= ======================== ===== ==============
delay lines             fakeram_256x64           32    16.72 x 42.0
coefficient banks       fakeregfile_64x64        16    8.36 x 28.0
snapshot banks          fakeregfile_128x64       6     8.36 x 33.6
======================= ======================== ===== ==============

The 256-word by 128-bit memory of the earlier release is withdrawn. The
kit set-up step builds a run-time copy of the platform without any of its
views, and every flow step and sign-off reads that copy. The memories have
typical-only timing views, so every figure that rests on them is an
estimate.

RTL freeze
----------

The RTL is frozen as of commit f1cd625, the RTL that the first full
layout pass took to GDS at both levels. From then on an RTL change needs a
reason from a report, a review or a failing test, and each such change is
listed below with its reason. None was made up to release 1.2.

Revision 0xCE02 is the first change since, made as a metal-only change on
the 1.2 layout. It adds the output ``switching`` of ``direction_control``,
STATUS bit 7 in ``register_file`` and the identifier 0xCE02, because a
strobe during a switch was lost or merged without notice (Directions,
Switch overrun). The frozen sources stay as they are. The change stands as
a patch, ``eco/revision_ce02.patch``, which ``make eco-src`` applies to a
copy under ``build/eco/src``.

The core reset state fix is the second change, made as a metal-only change
on the 0xCE02 layout, and keeps the identifier 0xCE02. It stands as a patch
on the 0xCE02 copy, ``eco/core_held.patch``, which ``make fix-src`` applies
to a copy under ``build/fix/src``. It has two parts:

* ``core_held`` in ``emulator_core`` is set asynchronously by the core
  synchronizer's output and feeds the ring's synchronizer in place of the
  sweep flag, and an answer with CORE_RESET never sets BUSY
  (``register_ring``), because a core reset while ``core_clk`` was stopped
  or not yet running was not seen by the ring side (Core reset alone).
  Release 1.3.1 carried this part alone.
* ``core_held`` stays set after the sweep until the ring side's view of it,
  synchronized back into ``core_clk`` (``u_sync_core_reset_seen`` in
  ``register_ring``), has been seen set, because a core reset while
  ``ring_clk`` was stopped left the ring BUSY until a ring reset (Core
  reset alone). Release 1.3.2 carries both parts.
