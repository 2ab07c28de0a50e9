proc stage_report {stage} {
  global level reports
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set counts {cells 0 fill 0 taps 0}
  set areas {cells 0 fill 0 taps 0 macros 0}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
      continue
    }
    switch -glob -- [$master getType] {
      CORE_WELLTAP - ENDCAP* { set kind taps }
      CORE_SPACER { set kind fill }
      default { set kind cells }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set placed [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

  set out [open $reports/${stage}_summary.txt w]
  puts $out "level              $level"
  puts $out "stage              $stage"
  puts $out "cells              [dict get $counts cells] ([format %.1f [dict get $areas cells]] um2)"
  puts $out "taps               [dict get $counts taps] ([format %.1f [dict get $areas taps]] um2)"
  puts $out "fill               [dict get $counts fill]"
  puts $out "macros             [format %.1f [dict get $areas macros]] um2"
  puts $out "utilization        [format %.1f [expr {100.0 * $placed / $core_area}]] %"
  foreach corner {slow fast} {
    puts $out [format "%-18s %.1f ps" "setup wns $corner" [worst_slack -max -corner $corner]]
    puts $out [format "%-18s %.1f ps" "setup tns $corner" [total_negative_slack -max -corner $corner]]
    puts $out [format "%-18s %.1f ps" "hold wns $corner" [worst_slack -min -corner $corner]]
    puts $out [format "%-18s %.1f ps" "hold tns $corner" [total_negative_slack -min -corner $corner]]
  }
  close $out
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}
