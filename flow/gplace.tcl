source $::env(FLOW_DIR)/common.tcl
load_stage 2_2_grid

# first placement, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY)
global_connect

# the unit regions only guide global placement, and go before legalization,
# which would keep every other cell (buffers, spares, glue) out of them
foreach region [[block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# spares and scan chains by place
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
set power_check {-floorplanning}
source $::env(FLOW_DIR)/checks.tcl
report_worst_slack -max -digits 1
report_tns -digits 1

run_hook gplace
save_stage 3_1_gplace
write_verilog -remove_cells $::env(TAP_CELL_NAME) $build/3_1_gplace.v
