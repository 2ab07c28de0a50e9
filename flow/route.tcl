source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage 4_cts {slow fast}
source $::env(FLOW_DIR)/repair_modes.tcl
run_hook repair
source $::env(FLOW_DIR)/stage_report.tcl
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)

source $::env(FLOW_DIR)/macro_edges.tcl

# global route, which stops the stage on any overflow
foreach layer_adjustment $::env(ROUTING_ADJUSTMENT) {
  lassign [split $layer_adjustment :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_1_congestion.rpt -congestion_iterations 100

# repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
stage_report 5_1_global_route
save_stage 5_1_global_route

# antennas
set violations [check_antennas -report_file $reports/5_antenna_global.txt]
puts "antenna violations on the global routes: $violations"
if {$violations > 0} {
  repair_antennas -jumper_only -ratio_margin 10
}

# detailed route, again from where it stopped with another seed while faults remain
proc route_faults {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
set seed 0
while 1 {
  detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -or_seed $seed -verbose 1
  set faults [route_faults $reports/5_route_drc.rpt]
  puts "router faults after seed $seed: $faults"
  if {$faults == 0 || $seed >= $::env(ROUTE_RETRIES)} {
    break
  }
  incr seed
}
run_hook routed
set faults [route_faults $reports/5_route_drc.rpt]
puts "router faults after repair on the routes: $faults"

# Clock gates are kept from repair, so one whose enable has less setup slack
# than the margin takes the fastest threshold of its own footprint here. The
# flavours share their layout, so the routes stay as they are. The margin
# covers what sign-off's extraction read worse at the top's decide gate.
run_tool_step extraction
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![string match $::env(CLOCK_GATE_PATTERN) [$master getName]]} {
    continue
  }
  set enable [get_pins -quiet [$inst getName]/$::env(CLOCK_GATE_ENABLE)]
  if {[llength $enable] == 0 || [get_property $enable slack_max] >= $::env(CLOCK_GATE_MARGIN)} {
    continue
  }
  set faster [[ord::get_db] findMaster [regsub {_[A-Z]+$} [$master getName] _$::env(FASTEST_VT_SUFFIX)]]
  if {$faster ne "NULL" && $faster ne $master} {
    puts "clock gate [$inst getName]: [$master getName] to [$faster getName], enable slack [format %.1f [get_property $enable slack_max]] ps"
    $inst swapMaster $faster
  }
}

source $::env(FLOW_DIR)/vt_recovery.tcl
source $::env(FLOW_DIR)/input_paths.tcl

foreach obstruction $edge_obstructions {
  odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file $reports/5_antenna.txt
global_connect
if {$faults > 0} {
  save_stage 5_route_faults
  error "$faults router faults are left, listed in $reports/5_route_drc.rpt"
}

run_tool_step extraction
stage_report 5_route

run_hook route
save_stage 5_route
