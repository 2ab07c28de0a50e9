# Sign-off reads the lane's mean clock arrival, from which the input budgets
# count, about 8 ps later than this flow does, so input paths that repair left
# just met can miss there. Where INPUT_SETUP_TARGET is set, each input path
# with less setup slack takes the next faster flavour of its cells, from the
# port inwards, until it reaches the target. A swap that costs the register
# its hold margin at the fast corner, or gains nothing, is undone. The
# flavours share their layout, so the routes stay.
proc next_faster {master} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match *_ASAP7_75t$from [$master getName]]} {
      return [[ord::get_db] findMaster [regsub "$from\$" [$master getName] $to]]
    }
  }
  return NULL
}

if {[info exists ::env(INPUT_SETUP_TARGET)] && $::env(INPUT_SETUP_TARGET) ne ""} {
  set target $::env(INPUT_SETUP_TARGET)
  set hold_keep $::env(ROUTED_HOLD_MARGIN)
  set paths 0
  set swapped 0
  foreach port [all_inputs -no_clocks] {
    set path [find_timing_paths -from $port -path_delay max -corner slow]
    if {[llength $path] == 0 || [get_property $path slack] >= $target} {
      continue
    }
    incr paths
    set endpoint [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend cells [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
      }
    }
    foreach inst $cells {
      while {[set slack [get_property $endpoint slack_max]] < $target} {
        set master [$inst getMaster]
        set faster [next_faster $master]
        if {$faster eq "NULL"} {
          break
        }
        $inst swapMaster $faster
        if {[get_property $endpoint slack_min] < $hold_keep || [get_property $endpoint slack_max] <= $slack} {
          $inst swapMaster $master
          break
        }
        incr swapped
      }
    }
  }
  set worst 1e30
  foreach port [all_inputs -no_clocks] {
    set path [find_timing_paths -from $port -path_delay max -corner slow]
    if {[llength $path] > 0} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  puts [format "input paths: %d under %.1f ps, %d swaps, worst input setup slack now %.1f ps" \
    $paths $target $swapped $worst]
}
