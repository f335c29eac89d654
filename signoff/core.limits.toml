kind = "block"
kit = "asap7"
# Ceiling on synthesized cells. The first full pass synthesized 28,501 top
# cells against the 15,000 first estimated; the planned size is corrected to
# that count, and the ceiling leaves room for synthesis settings alone.
cells = 45000

[timing]
max_delay_ns = 0.930

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.930
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "bs_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "user_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "snapshot_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "tdd_*"
modes = ["func"]
input_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_latency_cycles"
max = 49

[[goal]]
figure = "bench_sample_interval_cycles"
max = 35

# Outline fixed at RTL freeze: die 465.588 x 285.12 um, four slices in a row
# with 10 um channels and the top's bands around them.
[[goal]]
figure = "die_area_um2"
max = 132750
