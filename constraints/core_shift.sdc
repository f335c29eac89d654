# emulator_core, scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The slice views leave out the slices' own derates and see an ideal edge at
# their clock pin, so hold at a slice input reads 12 ps better here than in
# flat timing (-43.0 against -54.9 ps at FF on u_slice1/coef_data[0]). The
# slices' clock pins carry that much more hold uncertainty. A pin's own
# uncertainty takes the place of the clock's for both checks, so the pins
# are given the clock's setup uncertainty too.
set_clock_uncertainty -setup 28 [get_pins u_slice*/core_clk]
set_clock_uncertainty -hold 20 [get_pins u_slice*/core_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Electrical limits
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The snapshot banks have only a typical view, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set ring_side [at_mean_arrival ring_clk]

# Scan chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_side -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core_side -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_side -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_side -max 3000 [get_ports {scan_in[19]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_side -max 3000 [get_ports {scan_out[19]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[19]}]

# Scan enable, which reaches flops of both clocks
set_input_delay {*}$core_side -max 3000 [get_ports scan_en]
set_input_delay {*}$core_side -min 0 [get_ports scan_en]
set_input_delay {*}$ring_side -max 3000 [get_ports scan_en] -add_delay
set_input_delay {*}$ring_side -min 0 [get_ports scan_en] -add_delay
# The ring_clk budget on scan_en serves the ring_clk flops only. Against the
# core_clk flops it launches at the ring tree's mean arrival, about 440 ps
# ahead of the core tree's, which read as a hold miss of 350 ps at every SE
# pin. Their hold is checked against the core_clk budget above.
set_false_path -hold -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# Functional ports
set core_inputs [get_ports {bs_in_data* bs_in_valid bs_out_ready user_in_data* user_in_valid
  user_out_ready snapshot_data* snapshot_valid snapshot_last tdd_strobe tdd_uplink}]
set core_outputs [get_ports {bs_in_ready bs_out_data* bs_out_valid user_in_ready user_out_data*
  user_out_valid snapshot_ready}]
set_input_delay {*}$core_side -max 3000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 3000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs
set_input_delay {*}$ring_side -max 3000 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_side -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring_side -max 3000 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_side -min 0 [get_ports {ring_out_data* ring_out_valid}]

# Resets
# Both resets assert asynchronously and are released through a two-flop
# synchronizer, so they get a bound of one core period and no hold check.
set_max_delay 930 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The reset pins are asynchronous to both clocks, so hold does not apply.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring and core crossing
# Both clocks come from the tester at the same rate in shift, but the
# functional crossing keeps its synchronizers, so it keeps its bound too.
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock core_clk]
set_max_delay 930 -ignore_clock_latency -from $ring_registers -to $core_registers
# Same crossing, core to ring: acknowledge, reset state and read data.
set_max_delay 930 -ignore_clock_latency -from $core_registers -to $ring_registers
# The synchronizers take any phase, so hold across the crossing is not checked.
set_false_path -hold -from $ring_registers -to $core_registers
# The synchronizers take any phase, so hold across the crossing is not checked.
set_false_path -hold -from $core_registers -to $ring_registers
