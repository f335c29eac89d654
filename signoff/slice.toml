include = "signoff/slice.limits.toml"
design = "designs/slice.json"

[files]
synth = "build/slice/synth/emulator_slice.v"
odb = "build/slice/6_final.odb"
gds = "build/slice/6_final.gds"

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

# Modes
[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

[timing]
max_slew_ns = 0.25
max_fanout = 32

# Port budgets
# The clock enable feeds the gate at the root of the tree and binds first.
[[timing.port]]
name = "clock_enable"
input_pct = [0, 15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power]
macro_mw = { fakeram_256x64 = 1.2, fakeregfile_64x64 = 0.8 }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement, and scan_en only shifts"

# A fault that the listed runs must catch
[[fault]]
patch = "tests/cases/faults/rounding_reset_1.2.patch"
fails = "bench"
