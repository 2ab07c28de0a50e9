source [file join [file dirname [info script]] timing_design.tcl]

# Ideal clocks reach every register at the edge itself, whatever the arrival
# properties of the unbuilt clock net say.
proc mean_arrival {pins} {
  if {[llength $pins] == 0 || !$::clock_tree_built} {
    return 0.0
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

# whole design
report_line period [get_property [lindex [all_clocks] 0] period]
report_line setup [worst_slack -max] [total_negative_slack -max]
report_line hold [worst_slack -min] [total_negative_slack -min]

# mean clock arrival at each copy's flip-flops, which the copy's port budgets count from
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [cell_of $pin]
  if {$cell in $::env(TIMING_TYPICAL_ONLY) || [string match ICG* $cell]} continue
  lappend registers $pin
}
foreach instance $instances {
  set inside {}
  foreach pin $registers {
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend inside $pin
    }
  }
  report_line clock $instance [llength $inside] [mean_arrival $inside]
}

# Each pin of a copy is measured at the lane's own cells next to it, the
# loads of an input and the driver of an output, by their arrival and slack.
# Path objects are not used here, because the layout tool's handles to them run
# out after about a thousand searches.
proc timing_at {pins side} {
  set found {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      set slack [get_property $pin slack_${side}_$edge]
      if {abs($slack) < 1e20 && abs($arrival) < 1e20} {
        lappend found [list $slack $arrival [get_full_name $pin] $edge]
      }
    }
  }
  return $found
}

foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    set wanted [expr {$direction eq "input" ? "input" : "output"}]
    set inside {}
    set net [get_nets -quiet $instance/[get_name $pin]]
    foreach leaf [get_pins -quiet -of_objects $net -filter "direction == $wanted"] {
      if {![get_property $leaf is_hierarchical]} {
        lappend inside $leaf
      }
    }

    # The layout tool finds no net under a port name that the lane's netlist
    # joins to another net by an assign, and it times the module pin as the
    # net's driver, so the pin itself stands in there.
    if {[llength $net] == 0} {
      if {[llength [timing_at [list $pin] max]] == 0} {
        report_line pin $instance [get_name $pin] $direction unresolved none
        continue
      }
      set inside [list $pin]
    }
    if {[llength [concat {*}[lmap leaf $inside { get_property $leaf clocks }]]] > 0} {
      report_line pin $instance [get_name $pin] $direction clock none
      continue
    }
    foreach side {max min} {
      set found [timing_at $inside $side]
      if {[llength $found] == 0} {
        report_line pin $instance [get_name $pin] $direction $side none
      }
      foreach timing $found {
        report_line pin $instance [get_name $pin] $direction $side {*}$timing
      }
    }
  }
}

# the worst crossing paths in full
set boundary {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    lappend boundary $pin
  }
}
if {[llength $boundary] > 0} {
  with_output_to_variable text {
    report_checks -through $boundary -path_delay max -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1
    report_checks -through $boundary -path_delay min -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1
  }
  set out [open $::env(TIMING_OUT)/crossing_paths.txt w]
  puts $out $text
  close $out
}
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
}
set out [open $::env(TIMING_OUT)/worst_paths.txt w]
puts $out $text
close $out
report_line done
