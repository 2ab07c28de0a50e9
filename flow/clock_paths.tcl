proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tree_buffer {inst} {
  return [string match $::env(CTS_BUFFER_PATTERN) [[$inst getMaster] getName]]
}

# nets of the tree under a net that reach flip-flops, through tree buffers only,
# so that nets behind a clock gate are never returned for an ungated pin
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match $::env(FLOP_PATTERN) [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0 && [$current getName] ne [$net getName]} {
      lappend leaves $current
    }
  }
  return $leaves
}
