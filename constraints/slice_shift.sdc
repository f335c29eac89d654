# emulator_slice, scan shift mode (ps, fF)

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Electrical limits
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The memories have only a typical view, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set slice_side [at_mean_arrival core_clk]
set period 10000.0
set outside [expr {0.55 * $period}]
set gate_outside [expr {0.15 * $period}]

# Scan chains and enable
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$slice_side -max $outside $scan_inputs
set_input_delay {*}$slice_side -min 0 $scan_inputs
set_output_delay {*}$slice_side -max $outside [get_ports scan_out*]
set_output_delay {*}$slice_side -min 0 [get_ports scan_out*]

# Functional inputs and outputs
set data_inputs [get_ports {sample_data* sample_load* slot_* coef_* reset_n}]
set_input_delay {*}$slice_side -max $outside $data_inputs
set_input_delay {*}$slice_side -min 0 $data_inputs
set_output_delay {*}$slice_side -max $outside [get_ports result_*]
set_output_delay {*}$slice_side -min 0 [get_ports result_*]

# Clock enable
# It feeds the clock gate at the root of the slice tree, which sees the
# clock before the whole insertion delay, so its register outside gets 15%.
set_input_delay {*}$slice_side -max $gate_outside [get_ports clock_enable]
set_input_delay {*}$slice_side -min 0 [get_ports clock_enable]
