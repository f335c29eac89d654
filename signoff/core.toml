include = ["signoff/core.limits.toml", "signoff/core.bumps.toml"]
design = "designs/core.json"

# The slice's views; an early run before they are all written names another folder.
[vars]
slice_views = "build/slice/views"

[files]
synth = "build/core/synth/emulator_core.v"
odb = "build/core/6_final.odb"
gds = "build/core/6_final.gds"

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

# Hardened slice, from its own build
[[macro]]
name = "emulator_slice"
lef = "$slice_views/emulator_slice.lef"
gds = "build/slice/6_final.gds"
lib = { slow = "$slice_views/emulator_slice_ss.lib", typical = "$slice_views/emulator_slice_tt.lib", fast = "$slice_views/emulator_slice_ff.lib" }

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

[[crossing]]
scheme = "synchroniser"
from = ["sweep_active"]
reason = "core reset state into ring_clk, set on the second core_clk edge of a reset and held to the end of the sweep, at least 12 ring cycles, so a reset while core_clk is stopped reaches it only once the clock runs, and a reset whose sweep ends while ring_clk is stopped is missed"

[[crossing]]
scheme = "qualified"
from = ["access_address", "access_data", "u_register_ring.request_write"]
reason = "address, data and direction are held while the request is up, and core_clk uses them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.read_result"]
reason = "read data is held while the acknowledge is up, and ring_clk takes it only behind the synchronized acknowledge"

# A fault that the listed runs must catch
[[fault]]
patch = "tests/cases/faults/rounding_reset_1.2.patch"
fails = "bench"
