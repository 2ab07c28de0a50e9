# Repair takes the fastest threshold wherever it helps, which can pass the
# SLVT share. Where VT_RECOVERY_SLACK is set, an SLVT cell whose paths keep
# that much setup slack takes the flavour of RECOVERY_VT_SUFFIX, which shares
# its layout, so the routes stay. The cells with the most slack go first, and a
# swap that leaves less slack is undone. Clock gates and the tree keep theirs.
proc output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] > 0} {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
  }
  return $worst
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

if {[info exists ::env(VT_RECOVERY_SLACK)] && $::env(VT_RECOVERY_SLACK) ne ""} {
  set fastest _$::env(FASTEST_VT_SUFFIX)
  set margin $::env(VT_RECOVERY_SLACK)
  set cells 0
  set fast_cells 0
  set candidates {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set name [$master getName]
    if {![string match *$fastest $name]} {
      continue
    }
    incr fast_cells
    if {[string match $::env(CLOCK_GATE_PATTERN) $name] || [drives_clock $inst]} {
      continue
    }
    set slower [[ord::get_db] findMaster [regsub "$fastest\$" $name _$::env(RECOVERY_VT_SUFFIX)]]
    set slack [output_slack $inst]
    if {$slower ne "NULL" && $slack < 1e29 && $slack >= $margin} {
      lappend candidates [list $slack $inst $master $slower]
    }
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst master slower
    $inst swapMaster $slower
    if {[output_slack $inst] < $margin} {
      $inst swapMaster $master
    } else {
      incr swapped
    }
  }
  puts [format "threshold recovery: %d of %d SLVT cells to %s, SLVT %.1f%% of %d cells, worst setup slack %.1f ps" \
    $swapped $fast_cells $::env(RECOVERY_VT_SUFFIX)VT [expr {100.0 * ($fast_cells - $swapped) / $cells}] $cells \
    [worst_slack -max]]
}
