set period 10000

# scan shift clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is high through shift, so every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# loads of the neighbouring blocks
set_load 5 [get_ports cu_ready]
set_load 5 [get_ports {res_valid res_data*}]
set_load 10 [get_ports {lvl_valid lvl_data* lvl_last}]
set_load 5 [get_ports scan_out*]

# drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they take twice the derate of the characterized cells.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]

# scan chains
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional inputs
set inputs [get_ports {rst_n cu_valid cu_data* cu_last res_ready lvl_ready}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# functional outputs
set outputs [get_ports {cu_ready res_valid res_data* lvl_valid lvl_data* lvl_last}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
