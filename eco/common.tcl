source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set ::clock_tree_built 1
set ::touched {}
set ::taken {}

# the routed A0 layout of the level, timed at both corners
proc read_a0 {} {
  read_corner_views
  read_db $::env(A0_DB)
  read_constraints
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# a register by its RTL name, such as u_ctrl.job_cand[2], whatever suffix synthesis gave it
proc register {name} {
  if {![info exists ::registers]} {
    set ::registers {}
    foreach inst [[block] getInsts] {
      set plain [string map {\\ ""} [$inst getName]]
      set dollar [string first \$ $plain]
      if {$dollar > 0} {
        dict set ::registers [string range $plain 0 $dollar-1] $inst
      }
    }
  }
  if {![dict exists $::registers $name]} {
    error "no register $name in the A0 layout"
  }
  return [dict get $::registers $name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc place_text {inst} {
  lassign [centre $inst] x y
  return [format "(%.2f, %.2f)" [microns $x] [microns $y]]
}

# A spare is free while every input but its clock and scan pins sits on a tie
# net, as the spare step left it.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set source [driver $net]
    if {$source eq "NULL" || [[[$source getInst] getMaster] getName] ne $::env(TIE_LOW_CELL)} {
      return 0
    }
  }
  return 1
}

# the nearest free spare whose master matches a pattern, such as AO22*, with
# the spine's own spares first where asked
proc nearest_spare {pattern point {names spare_*}} {
  lassign $point x y
  set best NULL
  set best_distance 0
  foreach inst [[block] getInsts] {
    if {![string match $names [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {$inst in $::taken || ![spare_free $inst]} {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $pattern left"
  }
  lappend ::taken $best
  return $best
}

# free spares for several points at once, the closest pair of point and spare
# taken first, so that an early point does not take the spare of a later one
proc nearest_spares {pattern points} {
  set free {}
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match $pattern [[$inst getMaster] getName]] &&
        $inst ni $::taken && [spare_free $inst]} {
      lappend free $inst [centre $inst]
    }
  }
  set pairs {}
  set index 0
  foreach point $points {
    lassign $point x y
    foreach {inst place} $free {
      lassign $place cx cy
      lappend pairs [list [expr {abs($cx - $x) + abs($cy - $y)}] $index $inst]
    }
    incr index
  }
  set chosen [lrepeat [llength $points] NULL]
  set left [llength $points]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance index inst
    if {[lindex $chosen $index] ne "NULL" || $inst in $::taken} {
      continue
    }
    lset chosen $index $inst
    lappend ::taken $inst
    if {[incr left -1] == 0} {
      break
    }
  }
  if {$left > 0} {
    error "only [expr {[llength $points] - $left}] free spares $pattern for [llength $points] places"
  }
  return $chosen
}

proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  lappend ::touched $net
  return $net
}

# Moves one pin to another net, and the net it leaves is rerouted too. Spares
# and their tie nets are kept from repair by dont_touch, which the database
# also holds against a new connection, so it is lifted for the edit alone.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend held $old [$old isDoNotTouch]
  }
  foreach {object flag} $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
}

# a spare gate's output onto a new net
proc spare_output {inst name} {
  set net [new_net $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set flag [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $flag
    }
  }
  return $net
}

proc cell_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Nothing of the A0 layout may be added, removed, resized or moved, so that
# every layer below M1 stays as it was.
proc check_cells {before} {
  set after [cell_places]
  set faults {}
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
    } elseif {[dict get $after $name] ne $place} {
      lappend faults "$name changed from $place to [dict get $after $name]"
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name added"
    }
  }
  if {[llength $faults] > 0} {
    error "the change touched cells: [lrange $faults 0 9]"
  }
  puts "cells: [dict size $after], none added, removed or moved"
}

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

# Only the nets whose pins changed lose their wires, and the router may shift
# neighbouring wires to make way. Antennas are repaired with metal jumpers
# alone, because a diode would add a cell.
proc reroute_touched {} {
  global reports
  set nets [lsort -unique $::touched]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets rerouted: [llength $nets]"
  global_route -end_incremental -congestion_report_file $reports/a1_congestion.rpt

  set round 0
  while 1 {
    detailed_route -output_drc $reports/a1_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1
    set faults [route_faults $reports/a1_route_drc.rpt]
    set antennas [check_antennas -report_file $reports/a1_antenna.txt]
    puts "round $round: router faults $faults, antenna violations $antennas"
    if {($faults == 0 && $antennas == 0) || $round >= 2} {
      break
    }
    if {$antennas > 0} {
      repair_antennas -jumper_only -ratio_margin 10
    }
    incr round
  }
  if {$faults > 0 || $antennas > 0} {
    save_stage a1_faults
    error "$faults router faults and $antennas antenna violations are left"
  }
}

# the worst pin of each limit, and then every pin over its limit
proc report_electrical {name} {
  global reports
  report_check_types -max_slew -max_capacitance -max_fanout -digits 1 > $reports/$name.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/$name.txt
}

# Database, DEF, netlist, GDS with the cells' and blocks' layouts, and
# extracted parasitics. The A0 fill stays as it was, since no cell moved.
proc write_a1 {cells} {
  global build
  set ::cells $cells
  save_stage 6_final
  write_verilog -remove_cells $::env(TAP_CELL_NAME) $build/6_final.v
  write_verilog -include_pwr_gnd -remove_cells "$::env(TAP_CELL_NAME) $::env(FILL_CELLS)" $build/6_final_pg.v
  run_tool_step gds
  write_spef $build/6_final.spef
  stage_report 6_final
}
