# Release 1.4: the 1.3.2 top (revision 0xCE02 with the core reset state fix)
# unchanged, with the 1.4 slice inside
include = ["signoff/core.limits.toml", "signoff/core.bumps.toml"]
design = "build/fix/src/designs/core.json"

# Folders of the slice and of the top. A development run names the 1.2
# slice and its run, and a layout folder of its own.
[vars]
slice = "build/slice14"
slice_report = "build/signoff/slice14/report.json"
layout = "build/core14"

[files]
synth = "build/fix/synth/emulator_core.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# The routed 1.3.2 top is the start, and nothing in it may change, since
# only the slice's own layout inside its unchanged abstract is new. The
# start is the DEF that the 1.3.2 final stage wrote beside its database,
# because the 1.4 database is a byte copy of that database and the check
# refuses a start that is the same file as the final layout.
[frozen]
start = "build/core_fix/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9", "Pad"]
reason = "release 1.4 changes the slice alone, and the top must keep the 1.3.2 masks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[platform]
lef = [
  "build/kit/asap7/lef/asap7_tech_1x_201209.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "build/kit/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/kit/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
  "build/kit/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

[[corner]]
name = "SS"
role = "slow"
lib = [
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_*.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_*.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_*.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib",
]

[[corner]]
name = "TT"
role = "typical"
lib = [
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_*.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_*.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_*.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib",
]

[[corner]]
name = "FF"
role = "fast"
lib = [
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_*.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_*.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_*.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_*.lib",
]

# Memories
# The kit's memories have one typical view, used at every corner.
[[macro]]
name = "fakeram_256x64"
lef = "build/kit/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/kit/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/kit/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/kit/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/kit/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/kit/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.v"]

# Hardened 1.4 slice, judged by its own run
[[macro]]
name = "emulator_slice"
lef = "$slice/views/emulator_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/views/emulator_slice_ss.lib", typical = "$slice/views/emulator_slice_tt.lib", fast = "$slice/views/emulator_slice_ff.lib" }
report = "$slice_report"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/core_shift.sdc"]

[timing]
max_slew_ns = 0.25
max_fanout = 32

# Ports that the specification gives no budget in func
# Scan ports are quiet while scan_en is held, and keep the shift share of
# 30% outside. The clock and reset pins take the drive of the other ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power]
# The slices' memories count in the slices' own runs
macro_mw = { fakeregfile_128x64 = 0.8 }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement, and scan_en only shifts"

# Port bits that the interface fixes at zero
[[allow]]
what = "constant_output"
names = ["bs_out_data[98]", "bs_out_data[99]", "bs_out_data[100]", "bs_out_data[101]", "bs_out_data[102]", "bs_out_data[103]", "bs_out_data[104]", "bs_out_data[105]", "bs_out_data[106]", "bs_out_data[107]", "bs_out_data[108]", "bs_out_data[109]", "bs_out_data[110]", "bs_out_data[111]", "bs_out_data[112]", "bs_out_data[113]", "bs_out_data[114]", "bs_out_data[115]", "bs_out_data[116]", "bs_out_data[117]", "bs_out_data[118]", "bs_out_data[119]", "bs_out_data[120]", "bs_out_data[121]", "bs_out_data[122]", "bs_out_data[123]", "bs_out_data[124]", "bs_out_data[125]", "bs_out_data[126]", "bs_out_data[127]",
  "user_out_data[98]", "user_out_data[99]", "user_out_data[100]", "user_out_data[101]", "user_out_data[102]", "user_out_data[103]", "user_out_data[104]", "user_out_data[105]", "user_out_data[106]", "user_out_data[107]", "user_out_data[108]", "user_out_data[109]", "user_out_data[110]", "user_out_data[111]", "user_out_data[112]", "user_out_data[113]", "user_out_data[114]", "user_out_data[115]", "user_out_data[116]", "user_out_data[117]", "user_out_data[118]", "user_out_data[119]", "user_out_data[120]", "user_out_data[121]", "user_out_data[122]", "user_out_data[123]", "user_out_data[124]", "user_out_data[125]", "user_out_data[126]", "user_out_data[127]"]
reason = "bits 127:98 of every output beat are zero by the interface"

[[allow]]
what = "constant_output"
names = ["user_out_data[96]", "user_out_data[97]"]
reason = "a DL result is one user beat, whose beat index in bits 97:96 is always 0"

[[allow]]
what = "unread_input"
names = ["bs_in_data[98]", "bs_in_data[99]", "bs_in_data[100]", "bs_in_data[101]", "bs_in_data[102]", "bs_in_data[103]", "bs_in_data[104]", "bs_in_data[105]", "bs_in_data[106]", "bs_in_data[107]", "bs_in_data[108]", "bs_in_data[109]", "bs_in_data[110]", "bs_in_data[111]", "bs_in_data[112]", "bs_in_data[113]", "bs_in_data[114]", "bs_in_data[115]", "bs_in_data[116]", "bs_in_data[117]", "bs_in_data[118]", "bs_in_data[119]", "bs_in_data[120]", "bs_in_data[121]", "bs_in_data[122]", "bs_in_data[123]", "bs_in_data[124]", "bs_in_data[125]", "bs_in_data[126]", "bs_in_data[127]",
  "user_in_data[98]", "user_in_data[99]", "user_in_data[100]", "user_in_data[101]", "user_in_data[102]", "user_in_data[103]", "user_in_data[104]", "user_in_data[105]", "user_in_data[106]", "user_in_data[107]", "user_in_data[108]", "user_in_data[109]", "user_in_data[110]", "user_in_data[111]", "user_in_data[112]", "user_in_data[113]", "user_in_data[114]", "user_in_data[115]", "user_in_data[116]", "user_in_data[117]", "user_in_data[118]", "user_in_data[119]", "user_in_data[120]", "user_in_data[121]", "user_in_data[122]", "user_in_data[123]", "user_in_data[124]", "user_in_data[125]", "user_in_data[126]", "user_in_data[127]"]
reason = "bits 127:98 of every input beat are zero by the interface and not read"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "outside pins, asserted asynchronously and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.request"]
reason = "four-phase register request into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.acknowledge"]
reason = "four-phase acknowledge back into ring_clk"

# The flag is a spare flop of the fix, named by its output net, and a spare
# flop is the synchronizer's first stage
[[crossing]]
scheme = "synchroniser"
from = ["eco_held_core_held_n"]
reason = "core reset state into ring_clk, from a flop that the synchronized core reset sets without a clock edge and that clears after the sweep once the ring side's view of it has come back set"

# Two spare flops take the ring side's view of the reset state back into
# core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.core_reset_synchronized"]
reason = "the ring side's synchronized core reset state back into core_clk, which the core reset state flag waits for before it clears, so that a stopped ring_clk still sees every core reset"

[[crossing]]
scheme = "other"
from = ["sweep_active"]
reason = "the 0xCE02 first stage of the ring's reset state synchronizer stays on the sweep flag, whose net has wiring on the held M5, and its output drives nothing once the second stage takes the new first stage"

[[crossing]]
scheme = "qualified"
from = ["access_address", "access_data", "u_register_ring.request_write"]
reason = "address, data and direction are held while the request is up, and core_clk uses them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.read_result"]
reason = "read data is held while the acknowledge is up, and ring_clk takes it only behind the synchronized acknowledge"

# Faults that the listed runs must catch
[[fault]]
patch = "tests/cases/faults/rounding_reset_fix.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/sweep_flag_held.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/held_not_seen.patch"
fails = "bench"
