# emulator_slice, functional mode (ps, fF)

# Clock
create_clock -name core_clk -period 930 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable held off
# The scan enable opens the clock gate and selects the scan path, so it is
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

# The memories have only a typical view, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set slice_side [at_mean_arrival core_clk]
set period 930.0
set outside [expr {0.55 * $period}]
set gate_outside [expr {0.15 * $period}]

# Samples, slot token, coefficient writes and reset
set data_inputs [get_ports {sample_data* sample_load* slot_* coef_* reset_n scan_in*}]
set_input_delay {*}$slice_side -max $outside $data_inputs
set_input_delay {*}$slice_side -min 0 $data_inputs

# Clock enable
# It feeds the clock gate at the root of the slice tree, which sees the
# clock before the whole insertion delay, so its register outside gets 15%.
set_input_delay {*}$slice_side -max $gate_outside [get_ports clock_enable]
set_input_delay {*}$slice_side -min 0 [get_ports clock_enable]

# Results
set data_outputs [get_ports {result_* scan_out*}]
set_output_delay {*}$slice_side -max $outside $data_outputs
set_output_delay {*}$slice_side -min 0 $data_outputs
