set period 888.8

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is low in functional operation, so every scan multiplexer and clock-gate test enable is held off.
set_case_analysis 0 [get_ports scan_en]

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

# CU stream, west edge
set_input_delay {*}$outside -max 400 [get_ports {cu_valid cu_data* cu_last}]
set_input_delay {*}$outside -min 0 [get_ports {cu_valid cu_data* cu_last}]
set_output_delay {*}$outside -max 400 [get_ports cu_ready]
set_output_delay {*}$outside -min 0 [get_ports cu_ready]

# result record, east edge
set_input_delay {*}$outside -max 355 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 355 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data*}]

# level stream, east edge
set_input_delay {*}$outside -max 445 [get_ports lvl_ready]
set_input_delay {*}$outside -min 0 [get_ports lvl_ready]
set_output_delay {*}$outside -max 445 [get_ports {lvl_valid lvl_data* lvl_last}]
set_output_delay {*}$outside -min 0 [get_ports {lvl_valid lvl_data* lvl_last}]

# reset and scan
set_input_delay {*}$outside -max 400 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# With scan_en at 0 no flip-flop captures its scan input, and the chains'
# outputs are observed only in shift, so the scan data ports need no setup
# here; hold stays timed. The equivalence proof of the functional mode
# (scan_en held at 0, scan_out left out) shows that no register or other
# output depends on scan_in.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
