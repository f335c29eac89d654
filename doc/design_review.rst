Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row below is a fault that a case showed, with the fix that went
into the specification and the bench run or flow check that covers it.
Bench runs are named by their ``+test=`` argument.

Plan review
-----------

===== ======== ================================================ ============================================== ==========================
id    severity failing case                                     fix                                            covered by
===== ======== ================================================ ============================================== ==========================
DR-1  serious  Core reset with every clock gate closed. No      Every gate enable is forced on while the       ``core_reset``, four-state
               enable term covers reset, so gated flops never   synchronized reset is asserted, for 8 cycles   check in tests/reset_x
               see their synchronous reset and the sweep        after release and during the sweep.
               starts from random state.
DR-2  serious  First beat after an idle gap. A gated port       Port registers, valid/ready logic and the      ``idle``
               register first clocks one edge after the         sample bus register run on the free clock.
               transfer and misses beat 0, so the period and
               every snapshot are lost. A gated output register
               stalled on ready repeats or loses a beat.
DR-3  serious  Traffic before two snapshots arrive. The         A valid flag per bank, cleared by reset. No    ``snapshots``
               interpolator reads banks that nothing wrote.     set is computed until one snapshot is pending,
                                                                and the first serves as A and B.
DR-4  serious  Steady UL at one period per 35 cycles. A result  Two periods of buffering per output port, and  ``workload``,
               leaves up to 48 cycles after admission, so one   admission against credits that include slots   ``backpressure``
               buffered period gives an interval of 48 or an    in flight.
               overwritten result.
DR-5  serious  A second strobe during the 8,960-cycle drain     A requested-direction register written by      ``switch``
               requests DL again. Comparing it with the running every strobe, compared again at the end of the
               direction ignored it, and the core switched to   drain.
               UL against the request.
DR-6  serious  core_rst_n falls next to an edge with valid and  Ready and valid outputs are gated by the       ``core_reset``, ``ring``
               ready high, and the source counts a transfer     asynchronously asserted reset. The core's
               that the port discarded. A ring read during core reset state reaches the ring domain, frames
               reset returns stale data. A write acknowledged   are refused while it is set, and the core side
               just before a reset is performed again.          acts only on a request seen low since reset.
DR-7  serious  Tap (u=2, b=9) has its DL target in slice 2 lane Each slice write port has a DL and a UL        ``snapshots``
               2 and its UL target in slice 2 lane 1 in the     target, each with its own lane and stream.
               same cycle. A port with one target drops one of
               them for 96 taps of every set.
DR-8  minor    The slice clock-enable port feeds the gate at    That port gets 15% outside the slice, and its  slice SDC, placed timing
               the root of the slice tree. With 55% outside,    top register stands next to the slice pin.
               40 to 90 ps would remain inside after the
               insertion delay.
DR-9  minor    The source sends beats 0 to 2 and restarts with  Any beat 0 starts a new period and discards    ``sequence``
               beat 0. Dropping that beat 0 lost the next       an incomplete one.
               period too.
DR-10 serious  First BS beat after an idle gap, slice 3. To     A free-clock sample bus register at the top    ``idle``, placed timing
               open the slice gate in time, the enable flop     (E1) between the port registers and the
               next to slice 3 would need bs_in_valid from the  slices. The enable is set from the registered
               west pin (420 ps input delay) across 400 um of   valid. Latency grows by one cycle (44 in DL 
               die in the same cycle.                           and 47 in UL before DR-11).
DR-11 serious  Placed core, result path. The round increment    The rounding takes two registers (E42 and E43) ``workload`` (exact
               and saturation after the E42 register, then a    beside its slice, and the ports hold their     latencies), placed timing
               wire of up to 400 um to the port at the die      buffers, output registers and credits at the
               edge, arrived 1,558 ps after the edge (-692 ps). die edge. Latency is 45 in DL and 48 in UL.
===== ======== ================================================ ============================================== ==========================

Second review
-------------

============ ======== ================================================ ============================================== ==========================
case         severity failing case                                     fix                                            covered by
============ ======== ================================================ ============================================== ==========================
ring reset   serious  A 10-cycle core reset during an outstanding      The core's reset state is sent to the ring     ``ring``
                      register access. The ring domain samples the     domain from a flop held until the sweep ends
                      reset state every 20 ns and can miss it, so the  (at least 12 ring cycles), so the ring side
                      request stays up, the core ignores it and every  always drops the request.
                      later frame is refused.
partial      serious  Last BS period before a switch arrives as beats  A partial period gets 35 cycles in which its   ``switch``
period                0, 1, 3, 3, or the source stops after beat 1.    port is ready. It is then discarded and
                      Input closes only at a period boundary, so the   counted, and the drain starts.
                      drain never starts and UL is blocked.
ring status  serious  A read of B sent while the read of A is          Separate ACCEPTED, BUSY and READ_VALID bits.   ``ring``
                      outstanding. One refused status could mean       Read data is held until one answered frame
                      either access, and the host stores A's data as   has delivered it, with its register address.
                      B's value.
============ ======== ================================================ ============================================== ==========================

Review of the first full pass
-----------------------------

The first full pass took both levels to GDS and through a whole sign-off
run (runs/route.rst). These faults came out of its reports. The results of
the runs that cover them are in runs/closure.rst.

===== ======== ================================================ ============================================== ==========================
id    severity failing case                                     fix                                            covered by
===== ======== ================================================ ============================================== ==========================
R-1   serious  Slice clock enable late by 297 ps at SS. The     Each need reaches clock_control as one         sign-off timing at the
               need logic was a reduction of the crossbar's     register of its unit, and the north band's     core, ``resets`` and
               enables that crossed the die, with 0.49 ns on    terms as one register, coefficient_busy,       ``gating`` runs, idle ratio
               one net. The slice's clock port was not on the   set from the units' next values.
               path (launch 465 ps, capture 431 ps).
R-2   serious  snapshot_ready late by 213 ps: the output gate   Every output is driven by a register beside    sign-off output timing,
               took the reset synchronizer's flop from across   its pin, gated only by a release flop of its   ``make output-drivers``
               the die.                                         port group (u_reset_sync_*_out).
R-3   serious  Hold of -350 ps at every SE pin in shift mode.   The shift SDC no longer checks scan_en's       sign-off in shift mode,
               scan_en's ring_clk budget launched at the ring   ring_clk budget against core_clk flops.        scan-shift simulation on
               tree's mean arrival against core_clk flops.                                                     the routed core
R-4   serious  No working post-route ECO. In a new session the  The ECO runs in the routing session, where     before and after figures
               router assigned tracks to every guide over the   the router reroutes only what changed, and     of the ECO stage at both
               existing wires (324,107 violations), and the     extracts in a child process, because           levels
               flow's extraction had no process corner, so      extraction drops the router's patches.
               routed timing ran on pin loads alone.
R-5   serious  The north band overflowed global routing by      The bank pairs stand apart along the band,     zero overflow and zero
               3,537 at the snapshot store, beside 3,477 hold   and the hold buffers fall (R-6).               routing violations at the
               buffers.                                                                                        core
R-6   minor    3,477 hold buffers at the top: scan SI 1,453,    Chains are stitched clock group by clock       ``make hold-buffers``,
               input ports 1,293, snapshot banks 592,           group, and hold repair may use the kit's HB    before and after
               register to register 139. None came from mixed   delay cells (34 ps at FF against 12.8 for a
               corners: each was there at FF alone.             BUFx2).
R-7   minor    The README called the cell count a miss. The     The specification gives the planned size from  ``make unit-cells``
               requirements' counts are first estimates.        synthesis with tables by unit.
R-8   minor    The README quoted slice utilization after        The README names the specification's measure   ``make checks-slice``
               routing beside a target set at placement.        and gives both figures.
R-9   serious  Synchronous resets of the top fed from the one   Each unit takes its reset from a register of   sign-off timing at the
               synchronizer flop across the die (-106 ps at     its own.                                       core, ``resets`` run,
               placement, -287 ps in the routed pass).                                                         four-state reset check
===== ======== ================================================ ============================================== ==========================

Release 1.0 and the touch-up stage
----------------------------------

These came out of reading release 1.0 (tag v1.0) and the records of the
touch-up stage that followed it. The release run of 1.1 and the files
named below cover them; runs/closure.rst gives that run.

===== ======== ================================================ ============================================== ==========================
id    severity failing case                                     fix                                            covered by
===== ======== ================================================ ============================================== ==========================
R-10  serious  The top's signed-off database came from the      Release 1.1 is made by ``make signoff`` on a   the release run of 1.1
               touch-up's command run by hand, adopted with     fresh clone of its commit, with an empty
               ``make -t``, and a Vt swap applied by hand; the  build folder and nothing run by hand.
               committed stage had not run end to end.
R-11  minor    The top's sign-off ran at 12 threads, set on     The release run uses the counts pinned in the  the release run of 1.1
               the command line, against the Makefile's 8.      Makefile and ``flow/*.mk``, with no
                                                                setting on the command line.
R-12  minor    The README's table for 1.0 mixed the release     The README's status and targets come from one  README, runs/closure.rst
               run with rows of a later development run.        run, named there; other runs stand in
                                                                runs/closure.rst.
R-13  minor    The layout pictures showed mostly the M8 and M9  A floorplan picture of each routed level:      ``make core-final``,
               straps, so the floorplan could not be read       macros, flops coloured by unit, other cells    ``make slice-final``
               from them.                                       in grey, no straps, fill or wires
                                                                (flow/unit_boxes.tcl, flow/boxes.tcl).
R-14  minor    The ECO and the touch-up chose different port    doc/integration.rst (Reference registers)      scripts/port_references.tcl
               reference registers (bs_beat_data[20] against    states sign-off's reference at each corner
               u_rounding2.stage[48]), and port hold moved by   and every other register's offset from it.
               a few ps with the choice.
R-17  minor    ``make test-stamps`` tested the build scripts    The target and its stub tools are gone from    the release run of 1.1
               with stub tools, which the requirements put      the Makefile and CI. A clean build and a       and a second
               out of scope.                                    second ``make signoff`` on the kept build      ``make signoff`` on its
                                                                folder show the stamps' behaviour.             build folder
===== ======== ================================================ ============================================== ==========================

Spare cells
-----------

These came out of reading the layouts for a late logic fix. The spare
check (``scripts/check_spares.py``) covers both. In the release run of
1.2 (commit abc01f3, in which both levels signed off) it passed on the
routed databases of both levels, with 33 groups
in the slice and 45 at the top, every spare of the same master, place and
orientation as at placement, none on a chain or a clock net
(runs/closure.rst, Release 1.2 run).

===== ======== ================================================ ============================================== ==========================
id    severity failing case                                     fix                                            covered by
===== ======== ================================================ ============================================== ==========================
R-15  serious  No spare cells at either level, so no logic fix  Groups of 17 spare cells with their own ties,  the spare check in
               is possible once the base layers are frozen.     no row farther than 30 um from one, at both    ``make signoff``
                                                                levels (doc/specification.rst, Spare cells).
R-16  minor    Spare flops or gates that the tools could        Spares are do-not-touch and fixed after the    the spare check's
               remove, resize or put on the clock tree.         first legalization, with every input on a      masters-and-places and
                                                                tie of their group.                            tie rows; ``make
                                                                                                               test-spares``
===== ======== ================================================ ============================================== ==========================

Revision 0xCE02
---------------

These came out of working revision 0xCE02 through the 1.2 layout, the RTL
and the bench. The rules that follow from them are given under Switch
overrun in doc/specification.rst and doc/interface.rst.

===== ======== ================================================ ============================================== ==========================
id    severity failing case                                     fix                                            covered by
===== ======== ================================================ ============================================== ==========================
R-18  serious  A flag set from tdd_strobe needs a flop in the   The flag is set by a change of                 ``overrun``, sign-off
               north band, beside the tdd pins and the request  requested_uplink against a copy one cycle      timing of the revised top
               register, or two spare stages on the strobe's    older, and both flops are spares of the south
               input path, which missed its 510 ps budget when  band.
               that register stood in the south band.
R-19  serious  The masks of M5 and above were to stay as in     The changed nets are routed in a scratch       ``make compare-gds`` on
               1.2, but the flow's ECO step and the incremental session with every other net held as special   the revised top (the held
               router move untouched neighbours and clock       wiring, and spliced into the 1.2 database.     masks)
               trunks.
R-20  serious  A strobe held for three edges with a new         Only a change of the request counts, so a      ``overrun``
               direction. A flag set by the strobe counts the   repeated request and the later edges of a held
               second and third edges, in the closing state, as strobe set nothing.
               an overrun although nothing came late.
R-21  minor    The ``ring`` run writes STATUS and expects       The register table and the conflict entry for  ``ring`` (the clear, other
               nothing to change. In 0xCE02 that write clears   writes to read-only registers are rewritten    bits unchanged)
               bit 7.                                           for STATUS.
===== ======== ================================================ ============================================== ==========================

Release 1.4
-----------

Release 1.4 recovers the slice's area on its 1.2 outline, pins and abstract
and puts the new slice under the unchanged top of release 1.3.2
(doc/specification.rst, Slice area). These rows came from working that plan through the 1.2 slice's
records and the 1.3 top's, and from the project's own records.

===== ======== ================================================ ============================================== ==========================
id    severity failing case                                     fix                                            covered by
===== ======== ================================================ ============================================== ==========================
R-22  serious  Hold buffers taken out as area. One buffer       Hold buffers, the clock tree, taps, scan twins ``make compare-slice-views``
               behind a slice input is worth 13 to 34 ps of FF  and spares are not levers, and the margins of  (no FF hold arc larger),
               hold, and the top's FF hold across the slice     15 and 10 ps stay. Global routing gives each   sign-off of the 1.4 top,
               pins had 5.5 ps left in flat timing.             data input the FF hold slack that it had in    flat timing at FF
                                                                1.2 where its setup at SS allows; the rest
                                                                is listed in signoff/pending.
R-23  serious  The levers named first could not reach the 358   The mapping of the logic is the lever: a       ``make slice-area`` on
               um2 to recover. Placement to routing adds only   report of the area by class and unit, and a    the 1.2 and 1.4 slices
               tree and hold buffers, and most of the placed    synthesis trial, came before any layout work.  (doc/specification.rst,
               area is synthesis, scan twins, taps and spares.                                                 Slice area)
R-24  serious  Flat timing counts port budgets from the mean    The flops keep their 1.2 places, so the tree   ``make compare-slice-views``
               clock arrival over every register, two thirds of is built over the same sinks, and a script     (mean, earliest and latest
               them in the slices. A new slice tree could move  compares the mean, earliest and latest         arrival at SS and FF
               that mean by 10 ps unseen by the Liberty arcs    arrival at SS and FF with 1.2's (3 ps).        within 3 ps), flat timing
               and the top's sign-off, with flat setup at                                                      of the 1.4 top
               +6.4 ps.
R-25  minor    The setup floor of +10 ps was taken as the       The floor is a sign-off goal of the 1.4 slice  signoff/slice14.toml
               flow's margin, but sign-off read a port path     (``setup_slack_func_SS_ns``), and the flow's   goals
               of the 1.2 slice 3.6 ps worse than the flow.     ECO keeps 15 ps.
R-26  minor    A slice RTL patch would leave the 1.4 top's      1.4 changes no RTL: the 1.4 top's design is    ``make core14-rtl-guard``,
               design with the unpatched slice, so its          the fixed top's sources, and the top's         ``make
               ``levels`` check fails.                          synthesis refuses to start while a slice RTL   test-own-checks-14``,
                                                                patch (``area/rtl*.patch``) exists.            signoff/core14.toml
                                                                                                               (``levels``)
R-27  minor    No release since 1.1 had one uninterrupted run   The release run of 1.4 is ``make signoff-14``  the 1.4 release run
               from an empty folder: 1.2 ran in sittings and    on a fresh clone into an empty folder, in one
               1.3 on a seeded build.                           sitting.
R-28  minor    Hand-off views were written for 1.2 only, one    ``make signoff`` and ``make signoff-14``       the 1.3.2 and 1.4 release
               commit after its sign-off commit; 1.3 has none.  write and read back the views of their         runs
                                                                release after sign-off.
===== ======== ================================================ ============================================== ==========================

Release 1.3.1
-------------

Release 1.3.1 is revision 0xCE02 with the core reset state fix, a second
metal-only change (doc/integration.rst, Core reset state fix). These rows
came from cases worked through the 0xCE02 RTL and its listed runs.

===== ======== ================================================ ============================================== ==========================
id    severity failing case                                     fix                                            covered by
===== ======== ================================================ ============================================== ==========================
R-29  serious  ``core_clk`` stops, then ``core_rst_n`` falls.   ``core_held``, set asynchronously by the core  ``ring`` (core_clk
               The flag that carries the reset state to the     synchronizer's output and cleared one cycle    stopped, POLL and WRITE
               ring side is a plain ``core_clk`` register, so   after the sweep, feeds the ring side, and an   refused with CORE_RESET
               POLLs are answered 0x00 and a WRITE 0x80, and    answer with CORE_RESET never sets BUSY. A      alone, CONTROL then
               the accepted WRITE is lost in the sweep. At      spare flop with an asynchronous set carries    0x000B) on the fixed
               power-up with ``ring_clk`` first, the answers    it on the 0xCE02 layout.                       top, sign-off of
               depend on that flag's and the acknowledge's                                                     core_fix (``crossings``)
               power-up values, 0x30 among them.
R-30  serious  A core reset shorter than one clock period, 39   ``conflicts`` places the reset at 38, 39, 40   ``conflicts`` at every
               cycles after a DL slot's admission, let the      and 41 cycles after the admission. With the    level, which fails with
               slot's result out after the reset. The listed    rounding units' reset taken from the           the fault put back
               ``conflicts`` run placed its reset at 38 cycles, synchronizer again, it fails at 39.
               so no listed run saw the fault come back.
===== ======== ================================================ ============================================== ==========================

Release 1.3.2
-------------

Release 1.3.2 is revision 0xCE02 with both parts of the core reset state
fix (doc/integration.rst, Core reset state fix). This row came from a case
worked through the 1.3.1 RTL and its listed runs.

===== ======== ================================================ ============================================== ==========================
id    severity failing case                                     fix                                            covered by
===== ======== ================================================ ============================================== ==========================
R-31  serious  ``ring_clk`` stops with a WRITE or READ's        ``core_held`` stays set after the sweep until  ``ring`` (operation 0x25
               request up, or a READ's data held, then          the ring side's synchronized copy, taken back  in modes 1 to 3, then
               ``core_rst_n`` pulses with ``core_clk``          into ``core_clk`` by a second two-flop         CONTROL 0x000B) on the
               running. ``core_held`` clears one cycle after    synchronizer, has been seen set. Two spare     fixed top, sign-off of
               the sweep, so the ring side never sees the       flops, two inverters and an AOI21 carry it on  core_fix (``crossings``)
               reset: after the restart every POLL is           the 0xCE02 layout.
               answered 0x20 (BUSY) until ``ring_rst_n``, or
               the held data comes back with READ_VALID.
===== ======== ================================================ ============================================== ==========================
