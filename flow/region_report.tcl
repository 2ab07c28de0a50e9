source $::env(FLOW_DIR)/common.tcl
read_views
read_db $::env(BUILD_DIR)/$::env(REPORT_STAGE).odb

# the west column, the spine, the east column and the lanes' own area, from
# the lanes' places
set lanes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "sbt_lane"} {
    lappend lanes [$inst getBBox]
  }
}
set west [tcl::mathfunc::min {*}[lmap box $lanes {$box xMin}]]
set east [tcl::mathfunc::max {*}[lmap box $lanes {$box xMax}]]
set foot [tcl::mathfunc::min {*}[lmap box $lanes {$box yMin}]]
set die [[block] getDieArea]
set regions [list \
  west [list [$die xMin] [$die yMin] $west [$die yMax]] \
  spine [list $west [$die yMin] $east $foot] \
  east [list $east [$die yMin] [$die xMax] [$die yMax]]]

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

# row area and cell area in each region, taps and fill apart
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set rows 0.0
  foreach row [[block] getRows] {
    set r [$row getBBox]
    set rows [expr {$rows + double([overlap [$r xMin] [$r xMax] $x0 $x1]) * [overlap [$r yMin] [$r yMax] $y0 $y1]}]
  }
  set cells 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match {TAPCELL*} [$master getName]]} {
      continue
    }
    set b [$inst getBBox]
    set cells [expr {$cells + double([overlap [$b xMin] [$b xMax] $x0 $x1]) * [overlap [$b yMin] [$b yMax] $y0 $y1]}]
  }
  set scale [expr {double([[block] getDbUnitsPerMicron]) ** 2}]
  puts [format "region %-6s %7.2f x %6.2f um  rows %8.1f um2  cells %7.1f um2  density %5.1f %%" $name \
    [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] [expr {$rows / $scale}] [expr {$cells / $scale}] \
    [expr {$rows > 0 ? 100 * $cells / $rows : 0}]]
}
