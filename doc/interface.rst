Channel-emulation core interface
================================

This is what is seen at the ports and registers of ``emulator_core``, and
what the testbench checks. Timing of the datapath and the reasons behind
the rules are in ``specification.rst``.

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
until the zero sweep ends, 260 cycles after the synchronized reset
releases. ``tdd_strobe`` is ignored while the core is in reset.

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
during reset and the sweep. It is also low for the beat that would
complete a period whenever that period's slot could not start in the same
cycle, for lack of an output credit or of the 35-cycle spacing, since a
period is admitted in the cycle its last beat is transferred. Output beats carry the same layout, with
bits 127:98 zero. A DL result is one user beat with index 0, sample u
being user u. A UL result is four BS beats with indices 0 to 3, sent in
order, sample l of beat k being BS port 4k+l.

Snapshots
~~~~~~~~~

A snapshot is 128 beats. Beat w holds taps 4w to 4w+3, tap m of the beat
in bits 32m+31:32m as ``{delay[7:0], Q[11:0], I[11:0]}``. Tap number n is
``((u * 16 + b) * 8) + t`` for user u, BS port b and tap t.
``snapshot_last`` must be high on beat 127 and only there. The handling of
wrong lengths and of a second snapshot is in the specification.

Direction
~~~~~~~~~

``tdd_strobe`` high for one cycle writes ``tdd_uplink`` into the requested
direction. Strobes may come at any time, during a drain too. Only the
value of the last one before the end of a drain counts.

Register ring
-------------

The ring is byte wide and runs on ``ring_clk``. Each chip passes the ring
on through one register stage, so ``ring_out`` is ``ring_in`` one cycle
later, except where the chip answers a frame as below. A frame is five
bytes on five consecutive cycles with ``ring_in_valid`` high. A cycle with
valid low ends a frame early, and the chip forwards the rest of such a
frame unchanged.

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
                    passes the frame on with the address plus one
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
5       BUSY         an earlier access was still outstanding
4       CORE_RESET   the core was in reset or its sweep
3:0                  zero
======= ============ ==================================================

The answer is decided when byte 0 arrives. A WRITE or READ is started
after its fifth byte when neither BUSY nor CORE_RESET is set, so a frame
cut short starts nothing. It then crosses into
``core_clk`` and is performed exactly once. A POLL never sets ACCEPTED.
The data of a completed READ is held until one answered frame has
delivered it with READ_VALID, and it is then released. A READ's data
therefore comes back in a later frame, never in the frame that started
it. A host that posts a second access while one is outstanding sees BUSY
and no ACCEPTED, so each frame's status describes that frame alone, and
READ_VALID always refers to the register address returned in byte 1.

The core's reset, and the zero sweep after it, drop an outstanding access
and set CORE_RESET for every answered frame until the sweep ends. The next
access after that works normally.

Registers
---------

Registers are 16 bits wide. Addresses not listed read as zero and ignore
writes.

======= =================== ====== ======= ================================
address name                access reset   content
======= =================== ====== ======= ================================
0x00    IDENTIFICATION      RO     0xCE01  design identifier and version
0x01    CONTROL             RW     0x000B  [4:0] output shift,
                                           [10:8] interpolation steps log2
0x02    STATUS              RO     0x0000  see below
0x03    BS_DROPPED          RC     0x0000  BS beats dropped
0x04    USER_DROPPED        RC     0x0000  user beats dropped
0x05    PARTIAL_PERIODS     RC     0x0000  incomplete periods discarded
0x06    SNAPSHOT_ERRORS     RC     0x0000  wrong-length snapshots
0x07    SNAPSHOT_UNDERRUNS  RC     0x0000  intervals ended without a
                                           new snapshot
0x08    SLOT_INDEX          RO     0x0000  slots admitted, low 16 bits
======= =================== ====== ======= ================================

RC counters saturate at 0xFFFF. Any write to one clears it. A write and a
count in the same cycle leave the counter at 1, so no event is lost.

====== ==============================================================
bit    STATUS field
====== ==============================================================
0      running direction, 1 for UL
1      requested direction
2      drain in progress
3      input open on the running side
4      sweep in progress
5      coefficients active (a snapshot has been used)
6      snapshot pending
====== ==============================================================

Conflicts
---------

These are the places where two requests can meet on one register or
resource, with the outcome.

* A write to CONTROL while results are being rounded. Each result is
  rounded with exactly one shift value. A result rounded in the cycle
  after the write lands uses the new one. Since the ring is asynchronous,
  which results in flight take the new value is free.
* A write to the interpolation field during an interval. The value is
  sampled at the first step of each interval, so the running interval
  keeps its length.
* A counter write and a count in the same cycle. The counter ends at 1.
* A page swap during a drain. Drain slots count in the slot index, so a
  swap can fall inside a drain. Each slot carries its page in its token,
  so every drain slot uses exactly one page.
* A direction request during a drain. It updates the requested direction.
  Only the comparison at the end of the drain acts on it.
* A strobe in the same cycle as the end of a drain. The comparison uses
  the request as it was before the strobe, and the strobe's value is
  compared again at once, so a differing request starts another drain.
* A snapshot arriving while the banks rotate. A snapshot can only be
  written into the write bank, which never takes part in a rotation, and
  ``snapshot_ready`` is low while a complete snapshot waits. A snapshot
  that completes in the cycle of a step is not yet pending for that step.
* The coincident DL and UL bank write. The four links whose targets share
  a word are written once with both halves enabled. Other taps whose
  targets fall in one slice go to two different lanes in the same cycle.
* A ring access during a core reset. It is answered with CORE_RESET and
  not started. An access started before the reset is dropped, and no
  access is replayed after the reset.
* A ring access during a ring reset. See the specification. A write is
  performed at most once.
* Input beats on the side that is not running. They are not accepted.
