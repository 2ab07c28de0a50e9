source $::env(FLOW_DIR)/common.tcl
# clocks stay ideal before the tree is built
set ::clock_tree_built [expr {![string match 3_* $::env(REPORT_STAGE)]}]
load_stage $::env(REPORT_STAGE) {slow fast}
if {[string match {[34]_*} $::env(REPORT_STAGE)]} {
  estimate_parasitics -placement
} else {
  run_tool_step extraction
}

# mean clock arrival at the flip-flops, per corner
proc mean_flop_arrival {corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![string match $::env(FLOP_PATTERN) [[$inst getMaster] getName]]} {
      continue
    }
    set total [expr {$total + [arrival $pin $corner]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc arrival {pin corner} {
  set path [find_timing_paths -to $pin -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -corner $corner]
  if {[llength $path] > 0} {
    return [get_property $path arrival]
  }
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  return [get_property -object_type pin $pin arrival_${side}_rise]
}

proc worst {paths} {
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# clock arrival of every memory pin against the flip-flops, the gate's
# enable slack, and the worst paths out of and into each memory
set flops_slow [mean_flop_arrival slow]
set flops_fast [mean_flop_arrival fast]
if {$::clock_tree_built} {
  puts [format "flip-flops: mean clock arrival %.1f ps at SS, %.1f ps at FF" $flops_slow $flops_fast]
}
puts [format "%-44s %8s %8s %8s %8s %8s %8s %8s" pin gate_ss pin_ss pin_ff enable out_ss in_ss in_ff]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $::env(MEMORY_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {![regexp $::env(MACRO_CLOCK_PINS) $mterm]} {
      continue
    }
    set name [$inst getName]/$mterm
    set pin [get_pins $name]
    set pin_slow [format %.1f [expr {[get_property $pin arrival_max_rise] - $flops_slow}]]
    set pin_fast [format %.1f [expr {[get_property $pin arrival_min_rise] - $flops_fast}]]

    # the gate, through the pin's buffer
    set gate_slow "-"
    set enable "-"
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      # before the tree is built the gate drives the memory pin itself
      set gates [list $driver]
      set buffer [$driver getInst]
      if {![string match $::env(CLOCK_GATE_PATTERN) [[$buffer getMaster] getName]]} {
        set gates [[[$buffer findITerm $::env(CTS_BUFFER_INPUT)] getNet] getITerms]
      }
      foreach gate_pin $gates {
        set gate [$gate_pin getInst]
        if {[$gate_pin isOutputSignal] && [string match $::env(CLOCK_GATE_PATTERN) [[$gate getMaster] getName]]} {
          set clock [get_pins [$gate getName]/$::env(CLOCK_GATE_CLOCK)]
          set gate_slow [format %.1f [expr {[get_property $clock arrival_max_rise] - $flops_slow}]]
          set enable [format %.1f [get_property [get_pins [$gate getName]/$::env(CLOCK_GATE_ENABLE)] slack_max]]
        }
      }
    }

    # paths launched by this clock pin, and paths into the port it clocks
    set port [string index $mterm 0]
    set inputs {}
    foreach other [$inst getITerms] {
      set other_name [[$other getMTerm] getName]
      if {[$other getNet] eq "NULL" || [$other isOutputSignal] || [regexp $::env(MACRO_CLOCK_PINS) $other_name]} {
        continue
      }
      if {$mterm eq "clk" || [string index $other_name 0] eq $port} {
        lappend inputs $name/../$other_name
      }
    }
    set inputs [get_pins [lmap input $inputs {string map [list /$mterm/.. ""] $input}]]
    set out_slow [worst [find_timing_paths -from $pin -path_delay max -corner slow]]
    set in_slow [worst [find_timing_paths -to $inputs -path_delay max -corner slow]]
    set in_fast [worst [find_timing_paths -to $inputs -path_delay min -corner fast]]
    # ideal clocks give no arrivals before the tree is built
    if {!$::clock_tree_built} {
      set gate_slow "-"
      set pin_slow "-"
      set pin_fast "-"
    }
    puts [format "%-44s %8s %8s %8s %8s %8s %8s %8s" $name $gate_slow $pin_slow $pin_fast $enable $out_slow $in_slow $in_fast]
  }
}
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
