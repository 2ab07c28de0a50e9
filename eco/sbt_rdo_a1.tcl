source [file dirname [info script]]/common.tcl

# Nets that carry a signal through buffers and inverters, each with its
# polarity against the first (1 for inverted).
proc copies {net} {
  set found [list $net 0]
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current polarity]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master -> kind]} {
        continue
      }
      set next [output_net $inst]
      if {$next eq "NULL" || [dict exists $found $next]} {
        continue
      }
      set flipped [expr {$kind eq "INV" ? !$polarity : $polarity}]
      dict set found $next $flipped
      lappend queue $next $flipped
    }
  }
  return $found
}

# the copy of a signal in the wanted polarity with a pin nearest a point
proc nearest_copy {net polarity point} {
  lassign $point x y
  set best NULL
  set best_distance 0
  dict for {copy flipped} [copies $net] {
    if {$flipped != $polarity} {
      continue
    }
    foreach iterm [$copy getITerms] {
      lassign [centre [$iterm getInst]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "no copy of [$net getName] with polarity $polarity"
  }
  return $best
}

# a flip-flop clocked from the clk port through buffers alone, not behind a clock gate
proc ungated {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set source [driver $net]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return 0
}

proc nearest_ungated_flop {point} {
  while 1 {
    set flop [nearest_spare SDFH* $point]
    if {[ungated $flop]} {
      return $flop
    }
    puts "[$flop getName] is behind a clock gate, so it is passed by"
  }
}

# The cost_sat routes run along the spine, the longest over 300 um. A spare
# buffer takes over wherever the next stretch would be longer than the reach,
# at the farthest of the spine's repeater places within it, so that no
# stretch carries more than about 25 fF.
proc spine_route {net from to name} {
  set reach [dbu 120]
  set stations {}
  foreach inst [[block] getInsts] {
    if {[string match spare_spine_*_buf [$inst getName]]} {
      lappend stations [centre $inst]
    }
  }
  set here $from
  set count 0
  lassign $to tx ty
  while {abs([lindex $here 0] - $tx) + abs([lindex $here 1] - $ty) > $reach} {
    lassign $here hx hy
    set next {}
    foreach station $stations {
      lassign $station sx sy
      set step [expr {abs($sx - $hx) + abs($sy - $hy)}]
      set ahead [expr {($sx - $hx) * ($tx - $hx) > 0 && abs($sx - $tx) < abs($hx - $tx)}]
      if {$ahead && $step <= $reach && ($next eq {} || $step > [lindex $next 0])} {
        set next [list $step $station]
      }
    }
    if {$next eq {}} {
      error "no repeater place within reach of [format "(%.1f, %.1f)" [microns $hx] [microns $hy]] on the way of $name"
    }
    set repeater [nearest_spare BUF* [lindex $next 1]]
    rewire $repeater A $net
    set net [spare_output $repeater ${name}_$count]
    lappend ::repeaters $repeater
    set here [centre $repeater]
    incr count
  }
  return $net
}

read_a0
run_tool_step extraction
report_electrical a1_electrical_before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set a0_cells [cell_places]
global_route -start_incremental

# Record bit 63 loads through an AND2 of the bit itself (an inverter on its
# QN, perhaps behind hold buffers) and the hold term, which is low when a
# record is loaded.
set flag_register [register u_decide.res_flag_q]
set flag_load [[driver [[$flag_register findITerm D] getNet]] getInst]
set flag_qn [[$flag_register findITerm QN] getNet]
set flag_now NULL
set hold NULL
foreach iterm [$flag_load getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  # hold buffers may stand between the inverter and the gate
  set source [[driver [$iterm getNet]] getInst]
  while {[string match BUF* [[$source getMaster] getName]]} {
    set source [[driver [[$source findITerm A] getNet]] getInst]
  }
  if {[string match INV* [[$source getMaster] getName]] && [[$source findITerm A] getNet] eq $flag_qn} {
    set flag_now [$iterm getNet]
  } else {
    set hold [$iterm getNet]
  }
}
if {$flag_now eq "NULL" || $hold eq "NULL" || ![string match AND2* [[$flag_load getMaster] getName]]} {
  error "the load of res_flag_q ([$flag_load getName]) is not the AND2 of the bit and its hold term"
}
set flag_place [centre $flag_register]

# Each lane's cost_sat is ANDed with its cost_valid beside the lane's pins,
# ahead of decide's buffering of cost_valid. The sticky flag stands midway
# along the four lanes, which keeps the longest of the spine routes to about
# 140 um, and the flag itself then runs east to bit 63 a cycle later.
set ::repeaters {}
set lane_gates {}
foreach lane {0 1 2 3} {
  set inst [[block] findInst u_lane$lane]
  set sat_iterm [$inst findITerm cost_sat]
  set sat_net [$sat_iterm getNet]
  if {$sat_net eq "NULL"} {
    set sat_net [new_net a1_cost_sat_$lane]
    $sat_iterm connect $sat_net
  }
  set pin [$sat_iterm getBBox]
  set gate [nearest_spare NAND2* [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
  rewire $gate A $sat_net
  rewire $gate B [[$inst findITerm cost_valid] getNet]
  lappend lane_gates $gate
}
set sticky_place [centroid $lane_gates]
set saturated {}
foreach lane {0 1 2 3} {
  set gate [lindex $lane_gates $lane]
  set saturated_n [spare_output $gate a1_saturated_n_$lane]
  lappend saturated [spine_route $saturated_n [centre $gate] $sticky_place a1_saturated_n_${lane}_repeated]
}
set any_01_gate [nearest_spare NAND2* $sticky_place]
rewire $any_01_gate A [lindex $saturated 0]
rewire $any_01_gate B [lindex $saturated 1]
set any_01 [spare_output $any_01_gate a1_saturated_01]
set any_23_gate [nearest_spare NAND2* $sticky_place]
rewire $any_23_gate A [lindex $saturated 2]
rewire $any_23_gate B [lindex $saturated 3]
set any_23 [spare_output $any_23_gate a1_saturated_23]
set none_gate [nearest_spare NOR2* $sticky_place]
rewire $none_gate A $any_01
rewire $none_gate B $any_23
set none [spare_output $none_gate a1_saturated_none]

# sticky flag, a spare scan flip-flop on an ungated clock leaf; it keeps its
# place on the scan chain, and reset clears it
set sticky [nearest_ungated_flop $sticky_place]
set sticky_qn [[$sticky findITerm QN] getNet]
set set_gate [nearest_spare NAND2* [centre $sticky]]
rewire $set_gate A $none
rewire $set_gate B $sticky_qn
set set_or_held [spare_output $set_gate a1_sticky_set]
set set_inverter [nearest_spare INV* [centre $sticky]]
rewire $set_inverter A $set_or_held
set set_or_held_n [spare_output $set_inverter a1_sticky_set_n]
set reset_gate [nearest_spare NOR2* [centre $sticky]]
set reset [nearest_copy [[[register rst_n_q] findITerm QN] getNet] 0 [centre $reset_gate]]
rewire $reset_gate A $set_or_held_n
rewire $reset_gate B $reset
set sticky_next [spare_output $reset_gate a1_sticky_next]
rewire $sticky D $sticky_next

# bit 63 takes the flag when a record is loaded and holds otherwise
set flag_inverter [nearest_spare INV* [centre $sticky]]
rewire $flag_inverter A $sticky_qn
set sticky_flag [spare_output $flag_inverter a1_sticky_flag]
set sticky_flag [spine_route $sticky_flag [centre $flag_inverter] $flag_place a1_sticky_flag_repeated]
set pop_inverter [nearest_spare INV* $flag_place]
rewire $pop_inverter A $hold
set pop [spare_output $pop_inverter a1_record_load]
set flag_select [nearest_spare AO22* $flag_place]
rewire $flag_select A1 $pop
rewire $flag_select A2 $sticky_flag
rewire $flag_select B1 $hold
rewire $flag_select B2 $flag_now
set flag_next [spare_output $flag_select a1_record_flag_next]
rewire $flag_register D $flag_next

puts "spares used:"
foreach inst [concat $lane_gates $::repeaters $any_01_gate $any_23_gate $none_gate $sticky $set_gate $set_inverter $reset_gate $flag_inverter \
    $pop_inverter $flag_select] {
  puts "  [$inst getName] [[$inst getMaster] getName] [place_text $inst]"
}

reroute_touched
check_cells $a0_cells

run_tool_step extraction
report_electrical a1_electrical_after
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -through [get_nets a1_*] -group_path_count 10 -format end -digits 1 \
  > $reports/a1_paths.txt
report_checks -path_delay max -corner slow -through [get_nets {a1_sticky_next a1_record_flag_next}] \
  -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $reports/a1_paths.txt
report_checks -path_delay min -corner fast -through [get_nets a1_*] -group_path_count 5 -format end -digits 1 \
  >> $reports/a1_paths.txt
write_a1 [concat $::env(CELL_GDS) $::env(BLOCK_GDS)]
