Integration notes
=================

The core is delivered as ``emulator_core`` with four instances of the
hardened slice ``emulator_slice`` (``u_slice0`` to ``u_slice3``). This note
gives the slice boundary, which the top and the slice must agree on, and
what chip integration needs from the hand-off views.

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
                    and the four copies of its read select, and nothing else
output beat         one of the two stage registers, through a 2:1 select driven by
                    the read-select copy beside that sample's pins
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
