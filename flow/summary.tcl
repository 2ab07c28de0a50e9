set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set counts {cells 0 taps 0 spares 0 slvt 0}
set areas {cells 0 taps 0 spares 0 macros 0}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind taps
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spares
  } else {
    set kind cells
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {$kind ne "taps" && [string match *_ASAP7_75t_SL [$master getName]]} {
    dict incr counts slvt
  }
}
set placed [expr {[dict get $areas cells] + [dict get $areas spares] + [dict get $areas taps] + [dict get $areas macros]}]
set logic [expr {[dict get $counts cells] + [dict get $counts spares]}]

set out [open $reports/place_summary.txt w]
puts $out "level              $level"
puts $out "cells              [dict get $counts cells] ([format %.1f [dict get $areas cells]] um2)"
puts $out "spares             [dict get $counts spares] ([format %.1f [dict get $areas spares]] um2,\
  [format %.2f [expr {100.0 * [dict get $areas spares] / [dict get $areas cells]}]] % of cell area)"
puts $out "taps               [dict get $counts taps] ([format %.1f [dict get $areas taps]] um2)"
puts $out "macros             [format %.1f [dict get $areas macros]] um2"
puts $out "core               [format %.1f [microns [$core dx]]] x [format %.1f [microns [$core dy]]] um"
puts $out "utilization        [format %.1f [expr {100.0 * $placed / $core_area}]] %"
puts $out "slvt               [format %.1f [expr {100.0 * [dict get $counts slvt] / $logic}]] % of cells"
puts $out "setup wns          [format %.1f [worst_slack -max]] ps"
puts $out "setup tns          [format %.1f [total_negative_slack -max]] ps"
puts $out "hold wns           [format %.1f [worst_slack -min]] ps"
foreach group [concat [get_name [all_clocks]] {input output macro}] {
  set path [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
  if {[llength $path] > 0} {
    puts $out [format "%-18s %.1f ps" "$group wns" [get_property [lindex $path 0] slack]]
  }
}

# slack into the registers that revision A1 rewires, which needs room for its gates
foreach register $::env(KEPT_REGISTERS) {
  regsub {\[\d+\]$} $register {} word
  set pins {}
  foreach inst [[block] getInsts] {
    if {[string match "$word*" [$inst getName]] && [[$inst getMaster] findMTerm D] ne "NULL"} {
      lappend pins [$inst getName]/D
    }
  }
  set path [find_timing_paths -to [get_pins $pins] -path_delay max]
  puts $out [format "%-18s %.1f ps" "$word" [get_property [lindex $path 0] slack]]
}
close $out
