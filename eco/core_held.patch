Core reset state fix on the revision 0xCE02 sources: the flag that carries
the core's reset state to the ring side asserts with the synchronized reset
instead of on a core_clk edge, and after the sweep it stays set until the
ring side's view of it, synchronized back into core_clk, has been seen set.
BUSY is left out of an answer in a core reset, and the ring run stops
core_clk before a core reset and ring_clk during a register access.

make fix-src applies this patch to a copy of the 0xCE02 sources under
build/fix/src, made by make eco-src. It is generated, with diff -ruN
between that 0xCE02 copy and the edited copy, and the dates then stripped
from the file lines. The .hex files under tests/cases/ are written by the
patched model/generate_cases.py, run in the edited copy. To change the fix,
edit a copy made by make fix-src, write the cases again there and diff it
against a fresh 0xCE02 copy in the same way.

diff -ruN a/designs/core.json b/designs/core.json
--- a/designs/core.json
+++ b/designs/core.json
@@ -1,30 +1,30 @@
 {
   "top": "emulator_core",
   "files": [
-    "build/eco/src/rtl/emulator_pkg.sv",
-    "build/eco/src/rtl/wrappers/clock_gate.sv",
-    "build/eco/src/rtl/wrappers/synchronizer.sv",
-    "build/eco/src/rtl/wrappers/reset_synchronizer.sv",
-    "build/eco/src/rtl/wrappers/delay_line_memory.sv",
-    "build/eco/src/rtl/wrappers/coefficient_memory.sv",
-    "build/eco/src/rtl/wrappers/snapshot_memory.sv",
-    "build/eco/src/rtl/slice/slice_sequencer.sv",
-    "build/eco/src/rtl/slice/slice_coefficient_write.sv",
-    "build/eco/src/rtl/slice/lane.sv",
-    "build/eco/src/rtl/slice/slice_reduction.sv",
-    "build/eco/src/rtl/slice/emulator_slice.sv",
-    "build/eco/src/rtl/top/clock_control.sv",
-    "build/eco/src/rtl/top/bs_port.sv",
-    "build/eco/src/rtl/top/user_port.sv",
-    "build/eco/src/rtl/top/direction_control.sv",
-    "build/eco/src/rtl/top/period_scheduler.sv",
-    "build/eco/src/rtl/top/snapshot_store.sv",
-    "build/eco/src/rtl/top/interpolator.sv",
-    "build/eco/src/rtl/top/coefficient_crossbar.sv",
-    "build/eco/src/rtl/top/output_rounding.sv",
-    "build/eco/src/rtl/top/register_file.sv",
-    "build/eco/src/rtl/top/register_ring.sv",
-    "build/eco/src/rtl/top/emulator_core.sv"
+    "build/fix/src/rtl/emulator_pkg.sv",
+    "build/fix/src/rtl/wrappers/clock_gate.sv",
+    "build/fix/src/rtl/wrappers/synchronizer.sv",
+    "build/fix/src/rtl/wrappers/reset_synchronizer.sv",
+    "build/fix/src/rtl/wrappers/delay_line_memory.sv",
+    "build/fix/src/rtl/wrappers/coefficient_memory.sv",
+    "build/fix/src/rtl/wrappers/snapshot_memory.sv",
+    "build/fix/src/rtl/slice/slice_sequencer.sv",
+    "build/fix/src/rtl/slice/slice_coefficient_write.sv",
+    "build/fix/src/rtl/slice/lane.sv",
+    "build/fix/src/rtl/slice/slice_reduction.sv",
+    "build/fix/src/rtl/slice/emulator_slice.sv",
+    "build/fix/src/rtl/top/clock_control.sv",
+    "build/fix/src/rtl/top/bs_port.sv",
+    "build/fix/src/rtl/top/user_port.sv",
+    "build/fix/src/rtl/top/direction_control.sv",
+    "build/fix/src/rtl/top/period_scheduler.sv",
+    "build/fix/src/rtl/top/snapshot_store.sv",
+    "build/fix/src/rtl/top/interpolator.sv",
+    "build/fix/src/rtl/top/coefficient_crossbar.sv",
+    "build/fix/src/rtl/top/output_rounding.sv",
+    "build/fix/src/rtl/top/register_file.sv",
+    "build/fix/src/rtl/top/register_ring.sv",
+    "build/fix/src/rtl/top/emulator_core.sv"
   ],
   "inc": [],
   "clocks": [
@@ -54,11 +54,11 @@
   "bench": {
     "top": "emulator_core_tb",
     "files": [
-      "build/eco/src/tb/emulator_core_tb.sv"
+      "build/fix/src/tb/emulator_core_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/eco/src/tests/cases"
+      "build/fix/src/tests/cases"
     ],
     "seconds": 30,
     "timescale": "1ns/1ps",
@@ -78,7 +78,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/eco/src/model/emulator_model.py",
+  "model": "build/fix/src/model/emulator_model.py",
   "macros": [
     "fakeram_256x64",
     "fakeregfile_64x64",
diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -52,6 +52,8 @@
 OP_COUNTER_RACE = 0x21
 OP_CORE_RESET_AT = 0x22
 OP_OVERRUN_RACE = 0x23
+OP_RING_STOPPED_CLOCK_RESET = 0x24
+OP_RING_CLOCK_STOPPED_ACCESS = 0x25
 
 REFERENCE_INPUT = 0
 REFERENCE_STROBE = 1
@@ -1018,6 +1020,27 @@
     case.op(OP_RING_WAIT_CLEAR)
     case.read(em.REGISTER_IDENTIFICATION)
 
+    # A core reset while core_clk is stopped: a POLL and a WRITE eight ring
+    # cycles later are refused, and the WRITE changes nothing
+    case.write(em.REGISTER_CONTROL, 0x0111)
+    case.read(em.REGISTER_CONTROL)
+    case.op(OP_RING_STOPPED_CLOCK_RESET, em.REGISTER_CONTROL, 0x0115, 8)
+    case.model.core_reset()
+    case.new_segment()
+    case.op(OP_RING_WAIT_CLEAR)
+    case.read(em.REGISTER_CONTROL)
+
+    # A core reset while ring_clk is stopped: a WRITE (mode 1) or a READ
+    # (mode 2) with its request up, or a READ whose data waits (mode 3), is
+    # dropped, and the next access works
+    for mode in (1, 2, 3):
+        case.write(em.REGISTER_CONTROL, 0x0111)
+        case.op(OP_RING_CLOCK_STOPPED_ACCESS, em.REGISTER_CONTROL, 0x0115, mode)
+        case.model.core_reset()
+        case.new_segment()
+        case.op(OP_RING_WAIT_CLEAR)
+        case.read(em.REGISTER_CONTROL)
+
     # A ring reset during an outstanding write
     drops = [em.pack_beat(case.samples(16), 2) for _ in range(3)]
     case.release("bs", drops)
diff -ruN a/rtl/top/emulator_core.sv b/rtl/top/emulator_core.sv
--- a/rtl/top/emulator_core.sv
+++ b/rtl/top/emulator_core.sv
@@ -154,8 +154,7 @@
 
   // Zero sweep. The slices sweep for 256 cycles, starting two cycles after
   // the top's units leave reset, and we keep the ports closed for 260 to
-  // leave a margin. The flag also carries the core's reset state to the
-  // ring side and is set by the reset itself.
+  // leave a margin.
   localparam int SWEEP_HOLD_CYCLES = SWEEP_CYCLES + 4;
   localparam int SWEEP_WIDTH = $clog2(SWEEP_HOLD_CYCLES);
 
@@ -174,6 +173,24 @@
     end
   end
 
+  // Core reset state for the ring side. The flop asserts with the
+  // synchronizer's output and needs no core_clk edge, because the ring keeps
+  // answering frames while core_clk is stopped or not yet running. After the
+  // sweep it stays set until the ring side's view of it, synchronized back
+  // into core_clk, has been seen set, because ring_clk may be stopped
+  // through the reset and the sweep. Like the release flops, it is a
+  // synchronizer stage and stays out of the scan chains.
+  logic core_held;
+  logic core_held_seen;
+
+  always_ff @(posedge core_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      core_held <= 1'b1;
+    end else begin
+      core_held <= !sweep_reset_n | sweep_active | (core_held & !core_held_seen);
+    end
+  end
+
   // Interconnect
   logic                                    bs_in_ready_register;
   logic                                    bs_out_valid_register;
@@ -748,7 +765,9 @@
     .ring_out_valid(ring_out_valid_register),
     .core_clk      (core_clk),
     .core_reset    (!ring_core_reset_n),
-    .core_held     (sweep_active),
+    .core_held     (core_held),
+    .core_held_seen(core_held_seen),
+    .core_sweep    (sweep_active),
     .access_write  (access_write),
     .access_address(access_address),
     .access_data   (access_data),
diff -ruN a/rtl/top/register_ring.sv b/rtl/top/register_ring.sv
--- a/rtl/top/register_ring.sv
+++ b/rtl/top/register_ring.sv
@@ -19,6 +19,8 @@
   input  logic                              core_clk,
   input  logic                              core_reset,
   input  logic                              core_held,
+  output logic                              core_held_seen,
+  input  logic                              core_sweep,
   output logic                              access_write,
   output logic [REGISTER_ADDRESS_WIDTH-1:0] access_address,
   output logic [REGISTER_WIDTH-1:0]         access_data,
@@ -68,6 +70,14 @@
     .data_out(core_reset_synchronized)
   );
 
+  // The ring side's view of the core reset state, back into core_clk. The
+  // core holds its reset state until it has seen it here.
+  synchronizer u_sync_core_reset_seen (
+    .clock   (core_clk),
+    .data_in (core_reset_synchronized),
+    .data_out(core_held_seen)
+  );
+
   // Core side. The sweep counts as reset here, because the ring side may
   // launch an access before it sees the core's reset state. A request still
   // up from before is ignored until it has been seen low once, and no access
@@ -79,7 +89,7 @@
   assign access_write = perform & request_write;
 
   always_ff @(posedge core_clk) begin
-    if (core_reset | core_held) begin
+    if (core_reset | core_sweep) begin
       request_seen_low <= 1'b0;
       acknowledge <= 1'b0;
     end else begin
@@ -144,6 +154,9 @@
   logic [REGISTER_ADDRESS_WIDTH-1:0] held_address;
   logic [REGISTER_WIDTH-1:0]         held_data;
 
+  // BUSY is left out of an answer in a core reset. The core side clears its
+  // acknowledge only on core_clk edges, so a stopped or not yet running
+  // core_clk can leave it high, or at its power-up value.
   always_ff @(posedge ring_clk) begin
     if (ring_reset) begin
       chip_address <= '0;
@@ -163,7 +176,7 @@
       answer_accepted <= addressed & ((command == COMMAND_WRITE) | (command == COMMAND_READ)) &
                          !busy_now & !core_reset_synchronized;
       answer_read_valid <= addressed & held_valid;
-      answer_busy <= busy_now;
+      answer_busy <= busy_now & !core_reset_synchronized;
       answer_core_reset <= core_reset_synchronized;
       answer_write <= command == COMMAND_WRITE;
     end
diff -ruN a/tb/emulator_core_tb.sv b/tb/emulator_core_tb.sv
--- a/tb/emulator_core_tb.sv
+++ b/tb/emulator_core_tb.sv
@@ -191,8 +191,8 @@
   );
 
   // Case data
-  // The revision's cases stand in its copy of the sources under build/eco/src.
-  localparam string CASE_ROOT = "build/eco/src/tests/cases/";
+  // The revision's cases stand in its copy of the sources under build/fix/src.
+  localparam string CASE_ROOT = "build/fix/src/tests/cases/";
   string case_list = "";
   string test_name = "";
   string case_directory = "";
diff -ruN a/tests/cases/ring/schedule.hex b/tests/cases/ring/schedule.hex
--- a/tests/cases/ring/schedule.hex
+++ b/tests/cases/ring/schedule.hex
@@ -86,6 +86,47 @@
 000c00050000000000000000
 001300000000000000000000
 000f00000000ce020000ffff
+001000010000011100000000
+000f0001000001110000ffff
+002400010000011500000008
+000c00000000000000000000
+000c00010000000000000000
+000c00020000000000000000
+000c00030000000000000000
+000c00040000010000000000
+000c00050000000000000000
+001300000000000000000000
+000f00010000000b0000ffff
+001000010000011100000000
+002500010000011500000001
+000c00000000000000000000
+000c00010000000000000000
+000c00020000000000000000
+000c00030000000000000000
+000c00040000010000000000
+000c00050000000000000000
+001300000000000000000000
+000f00010000000b0000ffff
+001000010000011100000000
+002500010000011500000002
+000c00000000000000000000
+000c00010000000000000000
+000c00020000000000000000
+000c00030000000000000000
+000c00040000010000000000
+000c00050000000000000000
+001300000000000000000000
+000f00010000000b0000ffff
+001000010000011100000000
+002500010000011500000003
+000c00000000000000000000
+000c00010000000000000000
+000c00020000000000000000
+000c00030000000000000000
+000c00040000010000000000
+000c00050000000000000000
+001300000000000000000000
+000f00010000000b0000ffff
 000500000000000300000000
 000300000000000300000000
 000300010000000000000000
diff -ruN a/tests/cases/ring/sizes.hex b/tests/cases/ring/sizes.hex
--- a/tests/cases/ring/sizes.hex
+++ b/tests/cases/ring/sizes.hex
@@ -4,5 +4,5 @@
 00000000
 00000000
 00000100
-00000070
+00000099
 00000028
