# emulator_core, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 930 [get_ports core_clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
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

# Scan enable held off
# The scan enable opens every clock gate and selects the scan path, so it is
# held at 0 here. Shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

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

# Base-station ports
set_input_delay {*}$core_side -max 420 [get_ports {bs_in_data* bs_in_valid bs_out_ready}]
set_input_delay {*}$core_side -min 0 [get_ports {bs_in_data* bs_in_valid bs_out_ready}]
set_output_delay {*}$core_side -max 420 [get_ports {bs_in_ready bs_out_data* bs_out_valid}]
set_output_delay {*}$core_side -min 0 [get_ports {bs_in_ready bs_out_data* bs_out_valid}]

# User ports
set_input_delay {*}$core_side -max 400 [get_ports {user_in_data* user_in_valid user_out_ready}]
set_input_delay {*}$core_side -min 0 [get_ports {user_in_data* user_in_valid user_out_ready}]
set_output_delay {*}$core_side -max 400 [get_ports {user_in_ready user_out_data* user_out_valid}]
set_output_delay {*}$core_side -min 0 [get_ports {user_in_ready user_out_data* user_out_valid}]

# Snapshot link
set_input_delay {*}$core_side -max 470 [get_ports {snapshot_data* snapshot_valid snapshot_last}]
set_input_delay {*}$core_side -min 0 [get_ports {snapshot_data* snapshot_valid snapshot_last}]
set_output_delay {*}$core_side -max 470 [get_ports snapshot_ready]
set_output_delay {*}$core_side -min 0 [get_ports snapshot_ready]

# Direction
set_input_delay {*}$core_side -max 510 [get_ports {tdd_strobe tdd_uplink}]
set_input_delay {*}$core_side -min 0 [get_ports {tdd_strobe tdd_uplink}]

# Register ring
set_input_delay {*}$ring_side -max 8000 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_side -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring_side -max 8000 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_side -min 0 [get_ports {ring_out_data* ring_out_valid}]

# Scan ports
# They carry no data while scan_en is held, and keep the shift share of 30%
# outside so that no port is left untimed. Chain 19 holds ring_clk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set ring_scan_in [get_ports {scan_in[19]}]
set ring_scan_out [get_ports {scan_out[19]}]
set_input_delay {*}$core_side -max 279 $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max 279 $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$ring_side -max 6000 $ring_scan_in
set_input_delay {*}$ring_side -min 0 $ring_scan_in
set_output_delay {*}$ring_side -max 6000 $ring_scan_out
set_output_delay {*}$ring_side -min 0 $ring_scan_out

# Resets
# Both resets assert asynchronously and are released through a two-flop
# synchronizer, so they get a bound of one core period and no hold check.
set_max_delay 930 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The reset pins are asynchronous to both clocks, so hold does not apply.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring and core crossing
# Request, acknowledge and reset state pass two-flop synchronizers, and the
# address, data and read data are held while they cross. The bound keeps
# each held word within one core period of its qualifier.
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock core_clk]
set_max_delay 930 -ignore_clock_latency -from $ring_registers -to $core_registers
# Same crossing, core to ring: acknowledge, reset state and read data.
set_max_delay 930 -ignore_clock_latency -from $core_registers -to $ring_registers
# The clocks have no phase relation, so hold between them is meaningless.
set_false_path -hold -from $ring_registers -to $core_registers
# The clocks have no phase relation, so hold between them is meaningless.
set_false_path -hold -from $core_registers -to $ring_registers
