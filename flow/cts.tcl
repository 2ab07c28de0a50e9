source $::env(FLOW_DIR)/common.tcl
load_stage 3_2_place {slow fast}
source $::env(FLOW_DIR)/clock_paths.tcl

# The memory clock pins leave the net while the tree is built, so that the
# builder puts them on no macro tree of their own, balanced apart from the
# flops. A hardened block stays on, since its view gives its insertion delay.
set macro_clocks {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $::env(MEMORY_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp $::env(MACRO_CLOCK_PINS) [[$iterm getMTerm] getName]]} {
      lappend macro_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "memory clock pins taken off the tree: [llength $macro_clocks]"

# the platform's estimate for clock wires is about three times what the upper layers give
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)

# tree, with the tool's own limits on skew and slew
run_tool_step tree_options
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$tree_options

# Each memory gets a clock buffer of its own, fed from the net above the
# nearest leaf of the register tree, so that it is clocked with the flops; its
# clock pins take 25 fF each, which would slow a shared leaf past the slew limit.
set memory_buffer [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set memory_pins {}
foreach entry $macro_clocks {
  lassign $entry iterm net
  dict lappend memory_pins [[$iterm getInst] getName] $entry
}
dict for {name entries} $memory_pins {
  lassign [lindex $entries 0] iterm net
  set leaves [tree_leaves $net]
  if {[llength $leaves] == 0} {
    error "net [$net getName] has no leaf of the tree for $name"
  }
  set pin [pin_centre $iterm]
  set best {}
  foreach leaf $leaves {
    set driver [pin_centre [$leaf getFirstOutput]]
    set distance [expr {abs([lindex $driver 0] - [lindex $pin 0]) + abs([lindex $driver 1] - [lindex $pin 1])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  set leaf_driver [[lindex $best 0] getFirstOutput]
  set feed [[[$leaf_driver getInst] findITerm $::env(CTS_BUFFER_INPUT)] getNet]

  set buffer [odb::dbInst_create [block] $memory_buffer clkbuf_memory_[string map {. _} $name]]
  set clock_net [odb::dbNet_create [block] clknet_memory_[string map {. _} $name]]
  $clock_net setSigType CLOCK
  [$buffer findITerm $::env(CTS_BUFFER_INPUT)] connect $feed
  [$buffer findITerm $::env(CTS_BUFFER_OUTPUT)] connect $clock_net
  foreach entry $entries {
    [lindex $entry 0] connect $clock_net
  }
  set leaf_place [[$leaf_driver getInst] getLocation]
  $buffer setLocation [expr {([lindex $leaf_place 0] + [lindex $pin 0]) / 2}] [expr {([lindex $leaf_place 1] + [lindex $pin 1]) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "%s: %d clock pins on %s, fed from %s" $name [llength $entries] [$buffer getName] [$feed getName]]
}
detailed_placement
global_connect

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_DIR)/repair_modes.tcl
run_hook repair

# setup, then hold at the fast corner
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.txt
source $::env(FLOW_DIR)/stage_report.tcl
stage_report 4_cts

run_hook cts
save_stage 4_cts
