source [file dirname [info script]]/common.tcl

proc report_lambda {name} {
  global reports
  set ends [get_pins -hierarchical u_quant.u_quantizer.lambda_q*/D]
  set worst [tcl::mathfunc::min {*}[lmap pin $ends {get_property $pin slack_max}]]
  set out [open $reports/$name.txt w]
  puts $out [format "worst setup slack into lambda_q at SS: %.1f ps" $worst]
  close $out
  report_checks -path_delay max -corner slow -to $ends -group_path_count 17 -format end -digits 1 >> $reports/$name.txt
  report_checks -path_delay max -corner slow -to $ends -fields {slew cap fanout} -digits 1 >> $reports/$name.txt
  report_checks -path_delay max -corner slow -from [get_pins -hierarchical u_ctrl.job_lambda*/CLK] -to $ends \
    -fields {slew cap fanout} -digits 1 >> $reports/$name.txt
  report_checks -path_delay max -corner slow -from [get_pins -hierarchical u_ctrl.job_cand*/CLK] -to $ends \
    -fields {slew cap fanout} -digits 1 >> $reports/$name.txt
  report_checks -path_delay min -corner fast -to $ends -group_path_count 5 -format end -digits 1 >> $reports/$name.txt
  puts [format "%s: worst setup slack into lambda_q at SS %.1f ps" $name $worst]
}

read_a0
run_tool_step extraction
report_lambda a1_lambda_before
report_electrical a1_electrical_before
set a0_cells [cell_places]
global_route -start_incremental

# A0 loads each lambda_q bit through an AO32 whose A2 and A3 take job_lambda
# from an inverter on the job register's QN. Those two pins are cut.
set bits 17
set loads {}
set lambda_nets {}
set lambda_inverted {}
for {set bit 0} {$bit < $bits} {incr bit} {
  set flop [register u_quant.u_quantizer.lambda_q\[$bit\]]
  set job_qn [[[register u_ctrl.job_lambda\[$bit\]] findITerm QN] getNet]
  set load [[driver [[$flop findITerm D] getNet]] getInst]
  set cut {}
  set net NULL
  foreach iterm [$load getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [[driver [$iterm getNet]] getInst]
    if {[string match INV* [[$source getMaster] getName]] && [[$source findITerm A] getNet] eq $job_qn} {
      lappend cut [[$iterm getMTerm] getName]
      set net [$iterm getNet]
    }
  }
  if {[llength $cut] == 0} {
    error "the load of lambda_q\[$bit\] ([$load getName]) takes no inverted job_lambda\[$bit\]"
  }
  lappend loads [list $load $cut]
  lappend lambda_nets $net
  lappend lambda_inverted $job_qn
}

# quarter select, from job_cand[2], which loads with job_lambda one cycle
# before lambda_q takes it; a buffer beside the register takes its QN to the
# selects, where an inverter and a buffer give both polarities
set cand [register u_ctrl.job_cand\[2\]]
set tap [nearest_spare BUF* [centre $cand]]
rewire $tap A [[$cand findITerm QN] getNet]
set cand_far [spare_output $tap a1_quarter_far_n]

# one 2:1 select a bit, from the free AO22 nearest its load; bit 0 takes 0
# for a quarter, a NOR2 of the select and job_lambda[0] inverted
set points [lmap pair [lrange $loads 1 end] {centre [lindex $pair 0]}]
set selects [list [nearest_spare NOR2* [centre [lindex $loads 0 0]]] {*}[nearest_spares AO22* $points]]
for {set bit 0} {$bit < $bits} {incr bit} {
  lassign [lindex $loads $bit] load cut
  set next [spare_output [lindex $selects $bit] a1_lambda_next_$bit]
  foreach pin $cut {
    rewire $load $pin $next
  }
}

set middle [centroid $selects]
set select_inverter [nearest_spare INV* $middle]
rewire $select_inverter A $cand_far
set quarter [spare_output $select_inverter a1_quarter]
set complement_buffer [nearest_spare BUF* $middle]
rewire $complement_buffer A $cand_far
set quarter_n [spare_output $complement_buffer a1_quarter_n]

rewire [lindex $selects 0] A $quarter
rewire [lindex $selects 0] B [lindex $lambda_inverted 0]
for {set bit 1} {$bit < $bits} {incr bit} {
  set gate [lindex $selects $bit]
  rewire $gate A1 $quarter
  rewire $gate A2 [lindex $lambda_nets [expr {$bit - 1}]]
  rewire $gate B1 $quarter_n
  rewire $gate B2 [lindex $lambda_nets $bit]
}

puts "spares used:"
foreach inst [concat $tap $select_inverter $complement_buffer $selects] {
  puts "  [$inst getName] [[$inst getMaster] getName] [place_text $inst]"
}

reroute_touched
check_cells $a0_cells

run_tool_step extraction
report_lambda a1_lambda_after
report_electrical a1_electrical_after
write_a1 $::env(CELL_GDS)
