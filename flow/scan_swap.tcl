set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set twins {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  foreach vt {R L SL} {
    dict set twins ${plain}_ASAP7_75t_$vt ${scan}_ASAP7_75t_$vt
  }
}

# each flop becomes its scan twin with the enable on scan_en, and the scan
# inputs stay open until the chains are stitched by place
set swapped 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    if {[string match DFF* $master]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_master [[ord::get_db] findMaster [dict get $twins $master]]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"
