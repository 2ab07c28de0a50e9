source $::env(FLOW_DIR)/common.tcl
load_stage $::env(REPORT_STAGE)

# A vectorless estimate on the placed cells, for comparing floorplans before
# routing: inputs toggle at 0.2 and the grid is fed at its supply pins. The
# sign-off drop comes from the workload's activity and reads lower.
estimate_parasitics -placement
set_power_activity -input -activity 0.2
set_power_activity -input_port rst_n -activity 0
report_power
foreach net {VDD VSS} {
  set voltages $reports/early_ir_$net.csv
  analyze_power_grid -net $net -corner default -voltage_file $voltages
  set supply [expr {$net eq "VDD" ? 0.63 : 0.0}]
  set worst {}
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    lappend worst [list [expr {abs($voltage - $supply) / 0.63 * 100}] $inst $x $y]
  }
  close $file
  foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 3] {
    lassign $entry drop inst x y
    puts [format "early drop %s %5.2f %% at %s (%s, %s)" $net $drop $inst $x $y]
  }
}
