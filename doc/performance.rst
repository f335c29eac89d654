Measured performance
====================

The core takes one sample period of a direction in a 35-cycle slot, so
every output port delivers one period each 35 cycles of ``core_clk`` while
its input keeps up. A period's result leaves a fixed number of cycles after
its last input beat, set by the pipeline in the specification's latency
table. When the streams stop, the clock gates close behind them and only
the free-clock registers and the ring keep switching. This note gives the
figures we measured for these three properties and names the run behind
each of them.

Latency and output interval
---------------------------

Latency counts from the edge that transfers the last input beat of a period
to the edge that transfers the output beat carrying its zero-delay tap. In
DL that is the one user beat. In UL the result is four BS beats on
consecutive edges, and the figure counts to beat 3, the last of them, so
beat 0 leaves 45 cycles after the input. The output interval is the largest
gap between the first beats, or the last beats, of successive results on
one port, from the third paced period of each stream on.

Both come from the ``workload`` run of the testbench, which prints them as
``FIGURE latency_cycles`` (the larger of DL and UL) and
``FIGURE sample_interval_cycles``. The bench also fails any paced period
whose latency is not exactly 45 cycles in DL or 48 in UL, so the figures
hold for every period of the run and not only for the worst one.

================================================ == == ========
run                                              DL UL interval
================================================ == == ========
RTL bench, commit 42a40c3                        45 48 35
RTL bench, commit c0df67d                        45 48 35
RTL bench, commit 9ba67a3                        45 48 35
gate-level bench of ``make idle-power``, 42a40c3 45 48 35
================================================ == == ========

All figures are in ``core_clk`` cycles of 0.930 ns, so the latency is
41.85 ns in DL and 44.64 ns in UL, and the interval is 32.55 ns, one period
at 30.72 MS/s. The bound of the specification is 49 cycles, which leaves a
margin of 4 cycles in DL and 1 in UL.

The RTL rows were run with Verilator 5.046 as in ``tests/cases/README.rst``,
``+test=workload +period_ns=0.93``, each from a clean export of its commit's
``rtl/``, ``tb/`` and ``tests/cases/``. The gate-level row is the workload
run that ``make idle-power`` makes before it dumps its windows. It runs the
same bench on the final netlists of the sign-off runs
(``build/signoff/slice/layout/final.v`` and
``build/signoff/core/layout/final.v``), that is the slice routed with the
flow of d6e6e0a and the core routed with the flow of f4eaa9f, both from the
RTL of f1cd625. The cells are zero-delay models from their Liberty
functions, so this run checks the cycle count of the netlists and not their
timing.

Idle power
----------

Idle means that the streams have stopped and the coefficient updates are
paused, while the register ring keeps running. The specification allows
at most 15% of the full-load standard-cell power in idle.

``make idle-power`` simulates the workload on the routed netlists, dumps
the activity of two windows of it and reads each dump into OpenSTA with the
sign-off parasitics. The load window is 128 slots of steady DL traffic with
a coefficient step and a snapshot in it. The idle window is 3,400 cycles
with the streams stopped, no snapshot and ring frames still running.

====== ============== ======== ========= ======= ========== =============
window time (ns)      internal switching leakage cells (mW) memories (mW)
====== ============== ======== ========= ======= ========== =============
load   2242 to 6408   40.117   34.632    0.1191  74.868     201.418
idle   31779 to 34941 4.052    1.154     0.1535  5.359      6.961
====== ============== ======== ========= ======= ========== =============

Idle standard-cell power is therefore 7.16% of full load
(``FIGURE idle_power_ratio_pct 7.16``). These numbers come from
``make idle-power`` at commit 42a40c3, run with
``ANALYSIS_DIR=build/handoff-work/analysis`` so that it wrote only there,
and they are the same as those of the run quoted in ``README.md``.

The run uses the following inputs:

* the TT corner (0.7 V, 25 C), the typical corner of ``signoff/core.toml``
* the sign-off TT SPEF of each level, the slice's read once for each of the
  four instances
* ``constraints/core_func.sdc``, with propagated clocks
* the activity of the gate-level workload at 0.930 ns, whose dumps annotate
  96.2% of the design's pins in both windows

The memories are left out of the ratio. Their only timing and power views
are typical ones, so their figures above are estimates and are shown only
for scale. The cell models of the simulation have no delay, so the dumps
hold no glitches and glitch power is not counted in either window.

Closure pass
------------

The closure pass routed both levels again on the RTL of f9ad56a, which
registers the needs of the clock gates at their units (the enable change
of R-1 in doc/design_review.rst). ``make idle-power`` on the netlists and
TT parasitics of its sign-off runs (slice of flow 2f0a318, top of the same
flow with the global-route settings of runs/closure.rst) gave:

====== ============== ======== ========= ======= ========== =============
window time (ns)      internal switching leakage cells (mW) memories (mW)
====== ============== ======== ========= ======= ========== =============
load   2242 to 6408   40.055   34.609    0.1176  74.781     201.418
idle   31779 to 34941 4.052    1.212     0.1500  5.414      6.961
====== ============== ======== ========= ======= ========== =============

Idle standard-cell power is 7.24% of full load
(``FIGURE idle_power_ratio_pct 7.24``), against the limit of 15%. The
same workload passes on these netlists in sign-off's gate-level run, whose
bench fails any period that is not exactly 45 cycles in DL or 48 in UL.
The top of this pass is not signed off, so these figures will be measured
again on the top that is.

Release 1.0
-----------

The release run of 1.0 (``make signoff`` on a fresh clone of commit
d040002 into an empty build folder, CHANGES.rst) measured the figures
again on its own netlists:

* The sign-off bench of both levels passed, with ``FIGURE
  latency_cycles 48`` and ``FIGURE sample_interval_cycles 35`` in its
  records (runs/signoff.csv), and the gate-level run of sign-off passed
  on the final netlists. Each of these benches fails any period that is
  not exactly 45 cycles in DL or 48 in UL.
* ``make idle-power`` on the sign-off netlists and TT parasitics of that
  run, with the inputs listed above:

====== ============== ======== ========= ======= ========== =============
window time (ns)      internal switching leakage cells (mW) memories (mW)
====== ============== ======== ========= ======= ========== =============
load   2242 to 6408   39.936   34.488    0.1239  74.548     201.418
idle   31779 to 34941 3.952    1.089     0.1577  5.199      6.961
====== ============== ======== ========= ======= ========== =============

Idle standard-cell power is 6.97% of full load
(``FIGURE idle_power_ratio_pct 6.97``), against the limit of 15%. Its
gate-level workload passed before the dumps, and the dumps annotate
96.1% of the pins in both windows. The memory columns are estimates from
their typical views and are left out of the ratio. The top of this run is
not signed off (setup -8.7 ps, hold -0.7 ps and 9 slew pins; CHANGES.rst),
so these figures will be measured again on a top that is.
