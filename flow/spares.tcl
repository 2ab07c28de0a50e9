set site [expr {[[[lindex [[block] getRows] 0] getSite] getWidth]}]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set core [[block] getCoreArea]

# geometry for the spare plan: rows, cell area and where clusters go
set geometry $build/spares_geometry.txt
set out [open $geometry w]
set row_orient {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  set centre [expr {[$box yMin] + $row_height / 2}]
  dict set row_orient $centre [$row getOrient]
  puts $out "row [microns [$box xMin]] [microns [$box xMax]] [microns $centre]"
}

set cell_area 0
set cluster {}
set lowest_block [$core yMax]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set lowest_block [expr {min($lowest_block, [[$inst getBBox] yMin])}]
    continue
  }
  if {[$master getType] ne "CORE" || [$inst isPhysicalOnly]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match $::env(SPARE_CLUSTER) [$inst getName]]} {
    lappend cluster [$inst getLocation]
  }
}
if {[llength $cluster] == 0} {
  error "no cell matches $::env(SPARE_CLUSTER), around which extra spares go"
}
set cx 0
set cy 0
foreach point $cluster {
  set cx [expr {$cx + [lindex $point 0]}]
  set cy [expr {$cy + [lindex $point 1]}]
}
puts $out "cluster [microns [expr {$cx / [llength $cluster]}]] [microns [expr {$cy / [llength $cluster]}]]"
puts $out "cells $cell_area"
puts $out "reach $::env(SPARE_REACH)"
# the share is of the final cell area, which the tree and repairs make larger
puts $out "share [expr {$::env(SPARE_SHARE) * $::env(SPARE_GROWTH)}]"
puts $out "cluster_groups $::env(SPARE_CLUSTER_GROUPS)"
if {$::env(SPINE_SPARE_PITCH) ne ""} {
  set spine_y [expr {([$core yMin] + $lowest_block) / 2}]
  puts $out "spine [microns [$core xMin]] [microns [$core xMax]] [microns $spine_y]"
  puts $out "spine_pitch $::env(SPINE_SPARE_PITCH)"
}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  puts $out "area [$master getName] [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]"
}
close $out

exec python3 $::env(FLOW_DIR)/spares.py $geometry $build/spares_plan.tcl 2>@stderr
source $build/spares_plan.tcl

# spare inputs are tied low by one tie cell a group, flops sit on the clock
# root and scan_en, and the gates are kept from repair by dont_touch
set clock_net [[[block] findBTerm clk] getNet]
set scan_enable [[block] findNet scan_en]
set tie_master [[ord::get_db] findMaster $::env(TIE_LOW_CELL)]
set ties {}
foreach place $spare_places {
  lassign $place name master x y
  set group [join [lrange [split $name _] 0 end-1] _]
  if {![dict exists $ties $group]} {
    set tie [odb::dbInst_create [block] $tie_master tie_${group}]
    set tie_net [odb::dbNet_create [block] ${group}_low]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    dict set ties $group $tie_net
    set tie_x [expr {[dbu $x] - [$tie_master getWidth]}]
    $tie setLocation [expr {$tie_x - ($tie_x - [$core xMin]) % $site}] \
      [expr {[dbu $y] - $row_height / 2}]
    $tie setOrient [dict get $row_orient [dbu $y]]
    $tie setPlacementStatus PLACED
  }
  set tie_net [dict get $ties $group]
  set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set cell_x [dbu $x]
  $cell setLocation [expr {$cell_x - ($cell_x - [$core xMin]) % $site}] [expr {[dbu $y] - $row_height / 2}]
  $cell setOrient [dict get $row_orient [dbu $y]]
  $cell setPlacementStatus PLACED
  foreach iterm [$cell getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    switch [$mterm getName] {
      CLK { $iterm connect $clock_net }
      SE { $iterm connect $scan_enable }
      SI { }
      default { $iterm connect $tie_net }
    }
  }
  if {![string match SDF* $master]} {
    $cell setDoNotTouch 1
  }
}
dict for {group tie_net} $ties {
  $tie_net setDoNotTouch 1
}
global_connect
