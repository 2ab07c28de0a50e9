# The memories' pins sit on M4 at one edge, with supply stripes starting 48 nm
# inside it, some of them in line with a pin. Left free, the router drops vias
# from M5 onto such pins, or joins several pins of one net by a wrong-way M4
# wire along the edge, and either touches the stripes. The strip between the
# pins and the memory's own obstruction is blocked on M4, and the pin column on
# M5, so that every pin is entered on M4 from outside. Narrow gaps between
# stacked memories are blocked on the layers below M4 for the same reason, up
# to the neighbour's edge. The route stage removes these again after routing.
set tech [ord::get_db_tech]
set pin_layer [$tech findLayer $::env(MACRO_PIN_LAYER)]
set cover_layer [$tech findLayer $::env(MACRO_COVER_LAYER)]
lassign $::env(MACRO_PIN_STRIP) strip_from strip_to
set strip_from [dbu $strip_from]
set strip_to [dbu $strip_to]
set gap_margin [dbu $::env(MACRO_GAP_MARGIN)]
set boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $::env(MEMORY_MASTERS) [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set edge_obstructions {}
foreach entry $boxes {
  lassign $entry inst x0 y0 x1 y1
  set west -1
  set east -1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] <= $x0} {
      set west [expr {max($west, [$pin xMax] - $x0)}]
    } elseif {[$pin xMax] >= $x1} {
      set east [expr {max($east, $x1 - [$pin xMin])}]
    }
  }
  if {$west >= 0} {
    lappend edge_obstructions \
      [odb::dbObstruction_create [block] $pin_layer [expr {$x0 + max($west, $strip_from)}] $y0 [expr {$x0 + $strip_to}] $y1] \
      [odb::dbObstruction_create [block] $cover_layer $x0 $y0 [expr {$x0 + $strip_to}] $y1]
  }
  if {$east >= 0} {
    lappend edge_obstructions \
      [odb::dbObstruction_create [block] $pin_layer [expr {$x1 - $strip_to}] $y0 [expr {$x1 - max($east, $strip_from)}] $y1] \
      [odb::dbObstruction_create [block] $cover_layer [expr {$x1 - $strip_to}] $y0 $x1 $y1]
  }

  # gaps above and below, clipped at any other memory
  set above [expr {$y1 + $gap_margin}]
  set below [expr {$y0 - $gap_margin}]
  foreach other $boxes {
    lassign $other other_inst ox0 oy0 ox1 oy1
    if {$other_inst eq $inst || $ox1 <= $x0 || $ox0 >= $x1} {
      continue
    }
    if {$oy0 >= $y1} {
      set above [expr {min($above, $oy0)}]
    }
    if {$oy1 <= $y0} {
      set below [expr {max($below, $oy1)}]
    }
  }
  foreach layer $::env(MACRO_GAP_LAYERS) {
    set gap_layer [$tech findLayer $layer]
    if {$above > $y1} {
      lappend edge_obstructions [odb::dbObstruction_create [block] $gap_layer $x0 $y1 $x1 $above]
    }
    if {$below < $y0} {
      lappend edge_obstructions [odb::dbObstruction_create [block] $gap_layer $x0 $below $x1 $y0]
    }
  }
}
puts "obstructions at memory edges: [llength $edge_obstructions]"
