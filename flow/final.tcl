source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage 5_route {slow fast}

# fill every row, for the wells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# final database, before extraction
save_stage 6_final
write_verilog -remove_cells $::env(TAP_CELL_NAME) $build/6_final.v
write_verilog -include_pwr_gnd -remove_cells "$::env(TAP_CELL_NAME) $::env(FILL_CELLS)" $build/6_final_pg.v

# layout, with the cells as instances of the kit's layouts and of a block's own GDS
set cells $::env(CELL_GDS)
foreach block $::env(BLOCKS) {
  lappend cells $::env(BUILD)/$block/6_final.gds
}
run_tool_step gds

# timing on extracted wires at both corners
run_tool_step extraction
write_spef $build/6_final.spef
source $::env(FLOW_DIR)/stage_report.tcl
stage_report 6_final
report_clock_skew -digits 1 > $reports/6_final_skew.txt
