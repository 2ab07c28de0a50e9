set faults {}

# unconstrained endpoints
with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
set listed 0
set told 0
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set told [expr {$told + $count}]
  } elseif {[regexp {^\s+\S+$} $line]} {
    incr listed
  } elseif {[string trim $line] ne ""} {
    lappend faults "unread line of the constraint check: $line"
  }
}
if {$told != $listed} {
  lappend faults "the constraint check told of $told unconstrained endpoints and listed $listed"
}
if {$told > 0} {
  lappend faults "$told unconstrained endpoints, such as [lrange [split [string trim $report] \n] 1 3]"
}

# macros: fixed, inside the core, in the planned orientation, apart
source $build/floorplan_plan.tcl
set core [[block] getCoreArea]
set boxes {}
foreach place $macro_places {
  lassign $place name master x y orient
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "macro $name is missing"
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ne $orient} {
    lappend faults "macro $name is [$inst getOrient], planned $orient"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -index 0 $macro_places [$inst getName]] < 0} {
    lappend faults "macro [$inst getName] is not in the plan"
  }
}

# supplies
set open 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open
      if {$open <= 3} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
}
if {$open > 3} {
  lappend faults "[expr {$open - 3}] more supply pins are open"
}
# before legal places the rails reach no cell, so only the grid itself is checked
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$power_check} message]} {
    lappend faults "power grid of $net: $message"
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FLOW CHECK FAILED: $fault"
  }
  exit 1
}
puts "flow checks passed"
