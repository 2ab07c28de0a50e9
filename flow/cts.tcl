source $::env(FLOW_DIR)/common.tcl
load_stage 3_2_place {slow fast}
source $::env(FLOW_DIR)/clock_paths.tcl

# Every memory clock pin sits behind a clock gate of its own. The gates' clock
# inputs leave the net while the tree is built, so that the builder puts the
# memories on no macro tree of their own, balanced apart from the flops. A
# hardened block stays on, since its view gives its insertion delay.
set memory_gates {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $::env(MEMORY_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set gated_net [$iterm getNet]
    if {$gated_net eq "NULL" || ![regexp $::env(MACRO_CLOCK_PINS) [[$iterm getMTerm] getName]]} {
      continue
    }
    set gate {}
    foreach driver [$gated_net getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$gate eq "" || ![string match $::env(CLOCK_GATE_PATTERN) [[$gate getMaster] getName]]} {
      error "memory clock pin $pin_name is not driven by a clock gate"
    }
    if {[llength [$gated_net getITerms]] != 2} {
      error "the gate of $pin_name drives other pins too"
    }
    set gate_clock [$gate findITerm $::env(CLOCK_GATE_CLOCK)]
    lappend memory_gates [list $gate $gate_clock [$gate_clock getNet] $iterm]
    $gate_clock disconnect
  }
}
puts "memory clock gates taken off the tree: [llength $memory_gates]"

# the platform's estimate for clock wires is about three times what the upper layers give
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)

# tree, with the tool's own limits on skew and slew
run_tool_step tree_options
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$tree_options

# Each memory gate takes a net of the register tree above the nearest leaf,
# so that its memory is clocked with the flops, and sits beside its memory
# pin. The pin takes 25 fF, which a gate alone would drive far past the slew
# limit, so a clock buffer of its own stands between the gate and the pin.
set memory_buffer [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
foreach entry $memory_gates {
  lassign $entry gate gate_clock net iterm
  set leaves [tree_leaves $net]
  if {[llength $leaves] == 0} {
    error "net [$net getName] has no leaf of the tree for [$gate getName]"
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

  # The gate and the pin's buffer take about two tree buffers' delay, so the
  # gate hangs MEMORY_GATE_LEVELS tree levels higher than a leaf buffer's
  # input. The memory pin then arrives with the flops, and a late memory pin
  # no longer sets the insertion delay of the level's timing view.
  for {set level 0} {$level < $::env(MEMORY_GATE_LEVELS)} {incr level} {
    set driver {}
    foreach terminal [$feed getITerms] {
      if {[$terminal isOutputSignal]} {
        set driver [$terminal getInst]
      }
    }
    if {$driver eq "" || ![is_tree_buffer $driver]} {
      break
    }
    set feed [[$driver findITerm $::env(CTS_BUFFER_INPUT)] getNet]
  }
  $gate_clock connect $feed

  set name [string map {. _ / _} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
  set buffer [odb::dbInst_create [block] $memory_buffer clkbuf_memory_$name]
  set clock_net [odb::dbNet_create [block] clknet_memory_$name]
  $clock_net setSigType CLOCK
  set gated_net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm $::env(CTS_BUFFER_INPUT)] connect $gated_net
  [$buffer findITerm $::env(CTS_BUFFER_OUTPUT)] connect $clock_net
  $iterm connect $clock_net

  # gate and buffer side by side in front of the pin, legalized below
  set leaf_place [[$leaf_driver getInst] getLocation]
  set x [expr {([lindex $leaf_place 0] + 3 * [lindex $pin 0]) / 4}]
  set y [expr {([lindex $leaf_place 1] + 3 * [lindex $pin 1]) / 4}]
  $gate setLocation $x $y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s: gate %s on %s, pin on %s" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
    [$gate getName] [$feed getName] [$buffer getName]]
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
