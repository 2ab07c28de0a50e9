source $::env(FLOW_DIR)/common.tcl
load_stage 3_1_gplace

# a buffer at every port, then electrical and setup repair and legal places
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
optimize_mirroring
detailed_placement

# the partial blockages kept room in front of the macro pins while cells were
# placed, and go now, so that later hold repair can use that room
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
check_placement -verbose
global_connect

# timing by path group, at the slow corner with ideal clocks
estimate_parasitics -placement
set power_check {}
source $::env(FLOW_DIR)/checks.tcl
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
group_path -name macro -from [get_cells $macros]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 1 -digits 1 > $reports/place_hold.txt
source $::env(FLOW_DIR)/summary.tcl

run_hook placed
save_stage 3_2_place
write_verilog -remove_cells $::env(TAP_CELL_NAME) $build/3_2_place.v
