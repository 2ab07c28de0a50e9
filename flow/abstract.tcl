source $::env(FLOW_DIR)/common.tcl

# the timing view is written in a session of its own, from constraints without
# the driving cells of the inputs, which would otherwise count into every arc
# and show the level above too little hold, and without the scan ports' setup
# exceptions, which the level above sets for its own ports; a scan input with
# no setup arc would look asynchronous there
set source [open $::env(SDC_FILE)]
set view_sdc $build/abstract.sdc
set out [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line] && ![regexp {^\s*set_false_path -setup .*scan_} $line]} {
    puts $out $line
  }
}
close $source
close $out
set ::env(SDC_FILE) $view_sdc

# one corner a session, since with several loaded every view takes the slow
# corner's clock-to-output
set corner $::env(VIEW_CORNER)
set ::env(LIB_FILES) $::env(VIEW_LIB_FILES)
# a block inside takes its own view of the same corner
set ::env(ADDITIONAL_LIBS) [string map [list _slow.lib _$corner.lib] $::env(ADDITIONAL_LIBS)]
set ::clock_tree_built 1
load_stage 6_final
run_tool_step extraction
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
