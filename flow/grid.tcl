source $::env(FLOW_DIR)/common.tcl
load_stage 2_1_floorplan

# taps, with rows kept clear of the macro edges
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo

# power grid
source $::env(PDN_TCL)
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

run_hook grid
save_stage 2_2_grid
