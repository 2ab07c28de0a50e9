source [file join [file dirname [info script]] timing_design.tcl]

proc owner {name} {
  foreach instance $::instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# a bare clock net from the port means that no tree was built
set clock [lindex [all_clocks] 0]
set sources [get_property $clock sources]
set fanout 0
foreach source $sources {
  incr fanout [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $source]] -filter "direction == input"]]
}
report_line period [get_property $clock period]
report_line root [get_full_name [lindex $sources 0]] $fanout

# clock pins of flip-flops and memories, each at the middle of its early and late arrival
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [cell_of $pin]
  if {[string match ICG* $cell]} continue
  set kind [expr {$cell in $::env(TIMING_TYPICAL_ONLY) ? "macro" : "flop"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) > 1e20 || abs($late) > 1e20} {
    report_line unclocked $name
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  report_line sink [owner $name] $kind $name $early $late $slew
  if {$kind eq "flop"} {
    dict set flops [get_full_name [get_cells [instance_of $pin]]] $name
  }
}

# Registers on port paths are found by tracing the netlist from each port
# through logic to the first flip-flop, crossing into the lanes by their
# module pins. Pins that the timer leaves untimed, such as those under case
# analysis, end the trace.
proc timed {pin} {
  foreach side {max min} {
    foreach edge {rise fall} {
      if {abs([get_property $pin slack_${side}_$edge]) < 1e20} {
        return 1
      }
    }
  }
  return 0
}

proc neighbours {pin direction} {
  set found {}
  set nets [get_nets -quiet -of_objects $pin]
  if {[get_property $pin is_hierarchical]} {
    lappend nets {*}[get_nets -quiet [get_full_name $pin]]
  }
  foreach net $nets {
    foreach other [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
      lappend found $other
    }
  }
  return $found
}

proc trace {start forward} {
  set seen [dict create]
  set registers [dict create]
  set queue [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $start]] \
    -filter "direction == [expr {$forward ? "input" : "output"}]"]
  while {[llength $queue] > 0} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[get_property $pin is_hierarchical]} {
      lappend queue {*}[neighbours $pin [expr {$forward ? "input" : "output"}]]
      continue
    }
    if {![timed $pin]} continue
    set cell [get_full_name [get_cells [instance_of $pin]]]
    if {[dict exists $::flops $cell]} {
      dict set registers [dict get $::flops $cell] 1
      continue
    }
    if {[cell_of $pin] in $::env(TIMING_TYPICAL_ONLY)} continue
    set next [expr {$forward ? "output" : "input"}]
    foreach other [get_pins -quiet $cell/* -filter "direction == $next"] {
      lappend queue {*}[neighbours $other [expr {$forward ? "input" : "output"}]]
    }
  }
  return [dict keys $registers]
}

# The layout tool finds no net under a port name that the netlist joins to
# another net by an assign, and such a port must not drop out unseen.
set at_ports [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  if {[llength [get_nets -quiet [get_full_name $port]]] == 0} {
    report_line unresolved [get_full_name $port]
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] in [lmap source $sources { get_full_name $source }]} continue
  foreach register [trace $port 1] {
    dict set at_ports $register [get_full_name $port]
  }
}
foreach port [all_outputs] {
  foreach register [trace $port 0] {
    dict set at_ports $register [get_full_name $port]
  }
}
dict for {register port} $at_ports {
  report_line port_register $register $port
}
report_line done
