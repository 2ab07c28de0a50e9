set period 888.8

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is low in functional operation, so every scan multiplexer and clock-gate test enable is held off.
set_case_analysis 0 [get_ports scan_en]

# top-side drivers and loads
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they take twice the derate of the characterized cells.
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every lane port is registered at the lane's edge, so the inside of a path
# needs only the boundary register, its pin route and the clock offset between
# the levels. The shares outside the lane come from flat timing of the final
# layouts, per interface, as derived in the constraints document. Outputs get
# the most, because the top takes the handshakes into deep control logic.
set spine_budget [expr {0.72 * $period}]
set decide_budget [expr {0.75 * $period}]
set output_budget [expr {0.80 * $period}]
set base_budget [expr {0.60 * $period}]

# reset from the top
set_input_delay {*}$outside -max $base_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# broadcast
set_input_delay {*}$outside -max $spine_budget [get_ports {bc_valid bc_kind* bc_data*}]
set_input_delay {*}$outside -min 0 [get_ports {bc_valid bc_kind* bc_data*}]
set_output_delay {*}$outside -max $output_budget [get_ports bc_free]
set_output_delay {*}$outside -min 0 [get_ports bc_free]

# candidate descriptor
set_input_delay {*}$outside -max $spine_budget [get_ports {cand_valid cand_data*}]
set_input_delay {*}$outside -min 0 [get_ports {cand_valid cand_data*}]
set_output_delay {*}$outside -max $output_budget [get_ports cand_ready]
set_output_delay {*}$outside -min 0 [get_ports cand_ready]

# cost
set_output_delay {*}$outside -max $output_budget [get_ports {cost_valid cost_data* cost_sat}]
set_output_delay {*}$outside -min 0 [get_ports {cost_valid cost_data* cost_sat}]

# emit or release
set_input_delay {*}$outside -max $decide_budget [get_ports {sel_valid sel_data*}]
set_input_delay {*}$outside -min 0 [get_ports {sel_valid sel_data*}]

# level stream
set_input_delay {*}$outside -max $spine_budget [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max $output_budget [get_ports {out_valid out_data* out_last}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data* out_last}]

# scan
set_input_delay {*}$outside -max $base_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $base_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# With scan_en at 0 no flip-flop captures its scan input, and the chains'
# outputs are observed only in shift, so the scan data ports need no setup
# here; hold stays timed. The equivalence proof of the functional mode
# (scan_en held at 0, scan_out left out) shows that no register or other
# output depends on scan_in.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
