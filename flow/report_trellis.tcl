source $::env(FLOW_DIR)/common.tcl
load_stage 3_2_place
estimate_parasitics -placement
set loop [get_cells {u_quant.u_trellis.path_metric*}]
puts "path metric registers: [llength $loop]"
report_checks -path_delay max -from $loop -to $loop -digits 1 -fields {fanout} > $::env(BUILD_DIR)/reports/trellis_loop.txt
report_checks -path_delay max -to [get_cells {u_quant.u_trellis.path_metric*}] -digits 1 -group_path_count 1 >> $::env(BUILD_DIR)/reports/trellis_loop.txt
