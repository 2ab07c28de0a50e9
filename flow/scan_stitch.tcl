set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)

set flops {}
foreach inst [[block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "$count scan flops for $chains chains"
}

# where the scan inputs and outputs face each other across the die, the flops
# are cut into bands of equal count, each walked from the input side to the
# output side, and where both lie on one edge into columns, each walked away
# from the edge on its one half and back on the other
set die [[block] getDieArea]
set sides {}
foreach port [list "scan_in\[$first_port\]" "scan_out\[$first_port\]"] {
  set box [[[block] findBTerm $port] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    lappend sides west
  } elseif {[$box xMax] >= [$die xMax]} {
    lappend sides east
  } else {
    lappend sides other
  }
}
set across [expr {[lsort $sides] eq {east west}}]
set forward [expr {[lindex $sides 0] eq "west"}]
if {$across} {
  set flops [lsort -integer -index 2 $flops]
} else {
  set flops [lsort -integer -index 1 $flops]
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set part [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  if {$across} {
    set order [lsort -integer [expr {$forward ? "-increasing" : "-decreasing"}] -index 1 $part]
  } else {
    set half [expr {[llength $part] / 2}]
    set up [lsort -integer -index 2 [lrange $part 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $part $half end]]
    set order [concat $up $down]
  }

  set port [expr {$first_port + $chain}]
  set scan_in [[block] findBTerm "scan_in\[$port\]"]
  set scan_out [[block] findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $chain"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_in_$port"]
    $scan_in connect $net
  }
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # the last flop drives the scan output, whose tie driver goes
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  lappend lengths [llength $order]
}

set mean [expr {double($count) / $chains}]
puts "scan chains: [join $lengths { }] flops, mean [format %.1f $mean]"
foreach length $lengths {
  if {abs($length - $mean) > 0.1 * $mean} {
    error "a chain of $length flops is more than 10 % from the mean of $mean"
  }
}
