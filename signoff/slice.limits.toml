kind = "block"
kit = "asap7"
cells = 50000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.930
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline fixed at RTL freeze: die 99.90 x 200.07 um, which gives the
# specification's 54% slice utilization at placement.
[[goal]]
figure = "die_area_um2"
max = 19990
