Channel-emulation core interface
================================

This is what is seen at the ports and registers of ``emulator_core``, and
what the testbench checks. Timing of the datapath and the reasons behind
the rules are in ``specification.rst``.

Two revisions are described. Release 1.2 reads 0xCE01 in IDENTIFICATION.
Revision 0xCE02 is a metal-only change of the 1.2 layout that adds the
switch overrun flag in STATUS bit 7 and reads 0xCE02. Everything else at
the ports and registers is the same in both, and a statement that holds for
one revision only names it. The bench runs of 0xCE02 are those of 1.2 with
the identifier and the flag in their expected values, a new run
``overrun`` and a ``ring`` run that also writes STATUS with the flag set.

Ports
-----

All buses use valid/ready. A transfer happens on a rising ``core_clk`` edge
where both are high. A source may raise valid at any time and must hold the
beat until it is taken. A sink may raise or lower ready at any time.

=================== === ===== ===== ==========================================
port                dir width clock meaning
=================== === ===== ===== ==========================================
core_clk            in  1           core clock, 1.0752 GHz
core_rst_n          in  1     async core reset, active low
bs_in_data          in  128   core  BS input beat
bs_in_valid         in  1     core
bs_in_ready         out 1     core
bs_out_data         out 128   core  BS output beat (UL results)
bs_out_valid        out 1     core
bs_out_ready        in  1     core
user_in_data        in  128   core  user input beat
user_in_valid       in  1     core
user_in_ready       out 1     core
user_out_data       out 128   core  user output beat (DL results)
user_out_valid      out 1     core
user_out_ready      in  1     core
snapshot_data       in  128   core  four coefficient taps
snapshot_valid      in  1     core
snapshot_ready      out 1     core
snapshot_last       in  1     core  marks beat 127 of a snapshot
tdd_strobe          in  1     core  one-cycle pulse, writes the request
tdd_uplink          in  1     core  requested direction, 1 for UL
ring_clk            in  1           register ring clock, 50 MHz
ring_rst_n          in  1     async ring reset, active low
ring_in_data        in  8     ring  ring byte in
ring_in_valid       in  1     ring
ring_out_data       out 8     ring  ring byte out, one register stage
ring_out_valid      out 1     ring
scan_en             in  1           scan shift enable
scan_in             in  20          scan chain inputs
scan_out            out 20          scan chain outputs
=================== === ===== ===== ==========================================

After a core reset the input ready outputs and ``snapshot_ready`` stay low
until the zero sweep ends. They rise on the 264th ``core_clk`` edge after
``core_rst_n`` rises, so the first transfer is on the 265th. ``tdd_strobe``
is ignored while the core is in reset.

Sample beats
~~~~~~~~~~~~

======= ===========================================================
bits    field
======= ===========================================================
23:0    sample 0, I in bits 11:0 and Q in bits 23:12
47:24   sample 1
71:48   sample 2
95:72   sample 3
97:96   beat index within the period
127:98  zero
======= ===========================================================

A BS period is four beats. Beat k holds BS ports 4k to 4k+3 as samples 0
to 3. A user period is one beat with index 0, holding users 0 to 3.

On input, a beat is accepted and handled as follows.

* A beat whose index is the next one expected is stored. The beat that
  completes a period starts its slot.
* A beat 0 always starts a new period. An incomplete period before it is
  discarded and counted in PARTIAL_PERIODS.
* Any other beat is dropped and counted in BS_DROPPED or USER_DROPPED.

Input ready is low on the side that is not running, during a drain, and
during reset and the sweep. It is also low while the next beat in order
would complete a period whose slot could not start in the same cycle, for
lack of an output credit or of the 35-cycle spacing, since a period is
admitted in the cycle its last beat is transferred. Ready does not depend
on the beat offered, so it is then low for a BS beat 0 or a beat with
another index as well.

Output beats carry the same layout, with bits 127:98 zero. A DL result is
one user beat with index 0, sample u being user u. A UL result is four BS
beats with indices 0 to 3, sent in order, sample l of beat k being BS port
4k+l.

Snapshots
~~~~~~~~~

A snapshot is 128 beats. Beat w holds taps 4w to 4w+3, tap m of the beat
in bits 32m+31:32m as ``{delay[7:0], Q[11:0], I[11:0]}``. Tap number n is
``((u * 16 + b) * 8) + t`` for user u, BS port b and tap t.
``snapshot_last`` must be high on beat 127 and only there. The handling of
wrong lengths and of a second snapshot is in the specification.

Direction
~~~~~~~~~

Every edge with ``tdd_strobe`` high writes ``tdd_uplink`` into the
requested direction, so a strobe is normally one cycle long. Strobes may
come at any time, during a drain too. Which of them the end of a drain
still sees is given under Conflicts. In revision 0xCE02 a change of the
request while a switch is under way sets STATUS bit 7 (see Switch overrun
below).

Register ring
-------------

The ring is byte wide and runs on ``ring_clk``. Each chip passes the ring
on through one register stage, so ``ring_out`` is ``ring_in`` one cycle
later, except where the chip answers a frame as below. A frame is five
bytes on five consecutive cycles with ``ring_in_valid`` high. A cycle with
valid low ends a frame early. The next byte with valid high is byte 0 of a
new frame.

==== ================================================================
byte content from the host
==== ================================================================
0    command in bits 7:6, chip address in bits 5:0
1    register address
2    write data, bits 15:8
3    write data, bits 7:0
4    status, sent as zero
==== ================================================================

======= =========== =================================================
command name        action
======= =========== =================================================
0       ENUMERATE   every chip takes the address as its own and
                    passes the frame on with the address plus one,
                    modulo 64, with the command bits kept
1       WRITE       write the register
2       READ        start a read of the register
3       POLL        only collect status and read data
======= =========== =================================================

A chip has no address after a ring reset and forwards every frame but
ENUMERATE unchanged until it has one. A WRITE, READ or POLL frame whose
address is the chip's is answered. Byte 0 passes unchanged and bytes 1 to
4 are replaced:

==== ================================================================
byte answer
==== ================================================================
1    register address of the returned read, or zero
2    returned read data, bits 15:8, or zero
3    returned read data, bits 7:0, or zero
4    status
==== ================================================================

======= ============ ==================================================
bit     name         meaning
======= ============ ==================================================
7       ACCEPTED     this frame's WRITE or READ was started
6       READ_VALID   bytes 1 to 3 carry the result of an earlier READ
5       BUSY         an earlier access was still outstanding, or the
                     crossing was still completing the READ whose data
                     this frame returns
4       CORE_RESET   the core was in reset or its sweep
3:0                  zero
======= ============ ==================================================

The answer is decided when byte 0 arrives. A WRITE or READ is started
after its fifth byte when neither BUSY nor CORE_RESET is set, so a WRITE
or READ cut short starts nothing. An ENUMERATE takes effect at its byte 0,
even in a frame cut short. A started access crosses into ``core_clk`` and
is performed exactly once. A POLL never sets ACCEPTED. The data of a
completed READ is held until one answered frame has delivered it with
READ_VALID, and it is then released. A READ's data therefore comes back in
a later frame, never in the frame that started it. A host that posts a
second access while one is outstanding sees BUSY and no ACCEPTED, so each
frame's status describes that frame alone, and READ_VALID always refers to
the register address returned in byte 1.

The core's reset, and the zero sweep after it, drop an outstanding access
and set CORE_RESET for every answered frame until the sweep ends, also
while ``core_clk`` is stopped or has not yet started. If ``ring_clk`` is
stopped through the reset, the ring side drops the access and any read
data held on the third ring edge after ``ring_clk`` runs again, and
CORE_RESET is set from that edge for a few ring cycles. An answer is
decided from the ring side's state before the edge that takes byte 0, so a
frame whose byte 0 comes on one of the first three edges after the restart
may still see the old state. On the first two it may carry BUSY, or the
held read data with READ_VALID and without CORE_RESET. On the third it may
carry the held data with READ_VALID beside CORE_RESET. That data is the
true result of the READ made before the reset. From the fourth edge on,
answers carry CORE_RESET and no held data for those few ring cycles. An
answer with CORE_RESET never sets BUSY. The next access after the sweep,
or after that restart, works normally. The 1.2 top and revision 0xCE02
before release 1.3.1 see a core reset only on ``core_clk`` edges, and
those and release 1.3.1 only while ``ring_clk`` runs (specification, Core
reset alone).

Registers
---------

Registers are 16 bits wide. Addresses not listed read as zero and ignore
writes.

======= =================== ====== ======= ================================
address name                access reset   content
======= =================== ====== ======= ================================
0x00    IDENTIFICATION      RO     0xCE01  design identifier and version,
                                   0xCE02  0xCE01 in 1.2 and 0xCE02 in
                                           revision 0xCE02
0x01    CONTROL             RW     0x000B  [4:0] output shift,
                                           [10:8] interpolation steps
                                           log2, other bits read as zero
0x02    STATUS              RO     0x0000  see below; in 0xCE02 a write
                                           clears bit 7
0x03    BS_DROPPED          WC     0x0000  BS beats dropped
0x04    USER_DROPPED        WC     0x0000  user beats dropped
0x05    PARTIAL_PERIODS     WC     0x0000  incomplete periods discarded
0x06    SNAPSHOT_ERRORS     WC     0x0000  wrong-length snapshots
0x07    SNAPSHOT_UNDERRUNS  WC     0x0000  intervals ended without a
                                           new snapshot
0x08    SLOT_INDEX          RO     0x0000  slots admitted, low 16 bits
======= =================== ====== ======= ================================

WC marks a counter that a read leaves unchanged and any write clears,
whatever the data. The counters saturate at 0xFFFF. A write in a cycle
that also counts leaves the count of that cycle, so no event is lost.

====== ==============================================================
bit    STATUS field
====== ==============================================================
0      running direction, 1 for UL
1      requested direction
2      drain in progress, 1 from the end of the close until the chosen
       side opens
3      input open on the running side, 0 from the edge after the
       strobe that starts a switch until the chosen side opens, the
       window of a partial BS period included
4      sweep in progress (always 0 in a completed read, because accesses
       are refused until the sweep ends)
5      coefficients active (a snapshot has been used)
6      snapshot pending
7      switch overrun (SWITCH_OVERRUN), in revision 0xCE02; zero in 1.2
15:8   zero
====== ==============================================================

Switch overrun
~~~~~~~~~~~~~~

This flag exists in revision 0xCE02 only. A direction switch takes the
closing of the running side and a drain of 256 zero slots, about 8,960
cycles, and a strobe in that time only rewrites the requested direction.
A host that switches faster than the core can follow therefore sees a
switch come late or merge with the next. SWITCH_OVERRUN tells it so. The
flag is set when the requested direction changes while the direction
control is closing or draining, and it stays set until a WRITE of STATUS or
a core reset clears it. The host reads STATUS and then writes it, and a
later read shows any overrun since that write.

A strobe that writes a new value on edge N is seen as a change in the
cycle after N. The flag is set on edge N+1 if the direction control is
closing or draining in that cycle, that is, after edge N. A strobe that
repeats the current request, and the later edges of a strobe held high for
several cycles, change nothing and set nothing. A change taken in the open
state is no overrun, even though it starts a switch. Run ``overrun``
holds a strobe high for three edges from the open state and repeats the
request in a drain.

Around the end of a drain the outcome follows from X, the admission edge
of the last drain slot (see Conflicts). The drain ends on X+1, where the
direction control returns to the open state and the comparison picks the
side that opens. For a change of the request while a drain runs, and for
changes in the zero sweep after a core reset, the flag behaves as follows.

=================== ======== ================================================
change written on   flag     what follows
=================== ======== ================================================
X or earlier        set      the comparison on X+1 acts on the last request
X+1                 not set  the drain ends on this edge, and the request is
                             compared in the open state, so one that differs
                             starts another switch at once
X+2 or later        not set  as any change in the open state
sweep, first change not set  the change starts a switch, whose drain
                             follows the sweep
sweep, next edge    set      the switch is closing by then
=================== ======== ================================================

So a change on X sets the flag although the switch at the end of the drain
takes it, and a change on X+1 does not although it starts a new switch.
Run ``overrun`` places a change on X, X+1 and X+2 of three drains, and two
changes on consecutive edges in the sweep after a core reset.

Any accepted WRITE of STATUS clears the flag on the core edge that performs
it, whatever the data. The other STATUS bits are read-only and ignore the
data. A change seen in the cycle before that edge sets the flag on the same
edge, and the set wins, as a count does against the write of a WC
counter, so no overrun is lost. A core reset clears the flag, and a strobe
during the reset is ignored as before. Run ``overrun`` shows the clear by
WRITEs with data 0x0000, 0x0080 and 0xFFFF, WRITEs of the eight addresses
one bit away from STATUS that leave the flag set, the set on the write's
edge and the clear by a core reset.

Conflicts
---------

These are the places where two requests can meet on one register, port or
memory, with the outcome and the bench run that shows it
(``tests/cases/README.rst`` describes the runs). Where the outcome depends
on the exact cycle, it is given against the admission edge of a slot. That
is the rising edge that transfers the beat which completes the slot's
period (BS beat 3, or the user beat). A drain slot has no input beat, and
its admission edge lies 45 cycles before its DL result is transferred, or
48 cycles before beat 3 of its UL result, when the sink is ready.

Registers and ring
~~~~~~~~~~~~~~~~~~

* A write to a WC counter in a cycle that also counts. The counter is
  left at the count of that cycle, which is 1, or 2 for PARTIAL_PERIODS
  when a restart falls on the last edge of a closing window (see
  Direction changes below). Run ``conflicts``.
* A write to a read-only register the core updates, such as SLOT_INDEX,
  and in 1.2 also STATUS. It is ignored in every cycle, so it never meets
  an update. Run ``ring``.
* A write to STATUS in revision 0xCE02. It clears SWITCH_OVERRUN and
  changes no other bit, whatever its data. A change of the request seen in
  the cycle before the write's edge sets the flag on that edge and the flag
  stays set, while a change seen one cycle earlier is cleared by the write.
  Runs ``ring`` (the clear, with the other bits of a drain unchanged) and
  ``overrun`` (a set one edge before the write's edge and on it).
* A write to CONTROL while results are rounded. The write takes effect on
  one core edge, a few cycles after the last byte of its frame, and every
  result rounded after that edge uses the new shift. Each result is
  rounded with exactly one shift, all four beats of a UL result with the
  same one. The ring cannot place that edge, so which results in flight
  take the new value is free, but once one result has it, every later
  result does. Runs ``conflicts`` (DL) and ``directions`` (UL).
* A write to the interpolation field during an interval. The field is
  sampled at the first step of each interval, so the running interval
  keeps its length and the new value counts from the next one. Run
  ``conflicts``.
* A register access during a core reset or its sweep. The frame is
  answered with CORE_RESET and nothing is started, so a write changes
  nothing. An access started before the reset is dropped with any read
  data not yet delivered, and no access is replayed after the sweep. The
  answer is decided at byte 0, and the reset state reaches the ring side
  through a synchronizer, so a frame within a few ring cycles of the
  reset's start or of the sweep's end may see either state. Run ``ring``,
  which also stops ``core_clk`` before a core reset and sends a POLL and
  a WRITE eight ring cycles later, and stops ``ring_clk`` before a core
  reset with a WRITE or a READ outstanding or a READ's data held, then
  starts it again after the sweep and polls. In revision 0xCE02 a WRITE of STATUS in the reset is refused the same
  way, so it clears no flag that a change in the sweep sets after it. Run
  ``overrun``.
* A register access during a ring reset. An access whose request was
  raised before the reset may or may not be performed, and it is
  performed at most once. Read data not yet delivered is lost. Run
  ``ring``.
* A second access while one is outstanding. It is answered with BUSY and
  not started, and the first completes. Run ``ring``.
* An access in the frame that delivers earlier read data. The frame
  returns that data with READ_VALID and starts the new access, whose own
  result comes in a later frame, unless BUSY is also set because the
  crossing is still completing the READ. That happens when the frame's
  byte 0 closely follows the READ's frame. For example, a READ and two POLLs sent
  back to back are answered 0x80, 0x20 and 0x60, and with a WRITE in the
  third frame the answer is again 0x60, without ACCEPTED. The host then
  sends the WRITE again, so nothing is lost. Run ``ring`` starts a WRITE
  in such a frame.
* An ENUMERATE while an access is outstanding. The chip takes the new
  address at once. The access completes, and a READ's data is delivered
  by the next frame answered at the new address. Run ``conflicts``.

Direction changes
~~~~~~~~~~~~~~~~~

* A strobe during a core reset is ignored, and the core comes out of
  reset in DL. Run ``resets``.
* A strobe during the zero sweep is kept. The running side closes in the
  sweep without taking a beat, and the drain starts when the sweep ends.
  Run ``directions``. A strobe taken on the 263rd or 264th edge after
  ``core_rst_n`` rises is instead handled as in the open state, so
  ``bs_in_ready`` is high from the 265th edge up to S+2 (see the close
  after a strobe below), and the drain follows. In
  revision 0xCE02 a strobe in the sweep sets no SWITCH_OVERRUN, and a
  change on the next edge, while the switch closes, does. Run
  ``overrun``.
* A strobe during a drain updates the requested direction, and only the
  comparison at the end of the drain acts on it. Run ``switch``. In
  revision 0xCE02 a strobe that changes the request while the direction
  control closes or drains sets SWITCH_OVERRUN, and one that repeats it
  does not. Run ``overrun``.
* A strobe at the end of a drain. Let X be the admission edge of the last
  drain slot. A strobe taken on X or earlier is seen by the comparison at
  the end of the drain. One taken on X+1 or later is not, and it is
  compared once the chosen side has opened, so a request that differs
  starts another drain at once. When the comparison keeps the old
  direction and such a strobe reverses it, the old side's ready is high
  for the edge X+3 alone, and a beat taken then is handled as in any
  close. Run ``directions`` strobes DL on X and UL on X+1.
  In revision 0xCE02 a change taken on X sets SWITCH_OVERRUN and one
  taken on X+1 or later does not. Run ``overrun``.
* The close after a strobe, and a partial BS period. Let S be the edge
  that takes a strobe which closes the running side. Ready on S+2 is still that of the open
  state on either side, and a beat taken then is handled as in the open
  state. A user beat on S+2 therefore completes its period, whose slot is
  admitted, and a BS beat 0 on S+2 starts a period. A BS period still
  partial after S+2 can complete on the first 35 edges from S+2 on at
  which ``bs_in_ready`` is high. With no period partial, the side is
  closed from S+3. A beat 0 taken on the last of those 35 edges restarts
  the period and is discarded with it, so PARTIAL_PERIODS counts two in
  that cycle and ``bs_in_ready`` is low from the next edge. Run
  ``directions``.
* Beats on both sample ports at once. Only the running side can be ready,
  so a beat on the other side waits, untaken, until its direction runs.
  Neither side is ready during a drain. Run ``switch``.

Snapshots and coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A snapshot that completes near a step. A snapshot whose beat 127 is
  transferred on the admission edge of a step slot, or on the edge after
  it, is pending at that step. One transferred two or more edges after
  the admission edge waits for the next step, and if the step ends an
  interval, that interval ends in an underrun. Run ``conflicts``.
* A snapshot arriving while a set is computed. A snapshot is written only
  into the write bank, which is never A or B, so the running set reads A
  and B unchanged and the new snapshot is first used at an interval end.
  Run ``snapshots``.
* A step while a snapshot is being written. The write bank changes role
  only when a pending snapshot is taken, so the bank being written keeps
  its role, and a snapshot not complete at an interval end lets that
  interval end in an underrun. Run ``snapshots``.
* A second snapshot while one is pending. ``snapshot_ready`` stays low,
  so the second waits at the link until the first is used. It rises again
  on the second edge after the admission edge of the step slot that takes
  the pending snapshot, so the next beat can be taken on the third. Run
  ``snapshots``.
* A snapshot cut off by a core reset. Its beats are lost with the banks,
  and once the sweep has ended the link starts again at beat 0. Run
  ``conflicts``.
* A page swap while a slot is in flight. At full rate every swap, at the
  admission of slot 64k+32, falls while the slot before is still in the
  pipeline. Each slot carries its page in its token and reads only that
  page, and the set computed at step k is complete before the swap. Run
  ``workload``.
* A page swap during a drain. Drain slots count in the slot index, so a
  swap can fall inside a drain, and each drain slot reads the page of its
  admission. Run ``workload``.
* The interpolator writing while slots read. A set is written into the
  page that no slot reads, so the read and write ports of a bank never
  meet on one word. Run ``workload``.
* The coincident DL and UL bank write. The four links whose targets share
  a word are written once with both halves enabled. Other taps whose
  targets fall in one slice go to two different lanes in the same cycle.
  Run ``crossbar``.

Outputs
~~~~~~~

* A result meeting a full output buffer. This cannot happen, because a
  slot, drain slots included, is admitted only against an output credit
  that counts slots in flight. Back-pressure stalls admission instead.
  Run ``backpressure``.
* Results waiting in the output buffers at a core reset. They are lost,
  and no output is valid until the next result. Run ``gating``.
* Slots in flight at a core reset, however short. Their results are lost,
  and no output is valid until a slot admitted after the sweep completes.
  Run ``conflicts`` places a core reset shorter than one clock period at
  38, 39, 40 and 41 cycles after the admission of a DL slot.
