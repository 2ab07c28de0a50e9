# Repair sees scan_en free, so that the shift paths into the scan inputs get
# hold repair and scan_en keeps its buffer tree. Its setup is left out here,
# because it is static in the functional mode and the shift mode gives it 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Input port paths get hold repair against an outside delay that ends
# PORT_HOLD_MARGIN before the mean clock arrival. Flat timing across the levels
# takes that mean over the lanes' registers too, and they are clocked earlier
# than the top's own.
if {[info exists ::env(PORT_HOLD_MARGIN)] && $::env(PORT_HOLD_MARGIN) > 0} {
  set port_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend port_inputs $port
    }
  }
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(PORT_HOLD_MARGIN)}] $port_inputs
}

# Revision A1 puts spare gates in front of the registers that it rewires and
# repairs nothing, so where A1_REPAIR_UNCERTAINTY is set, repair holds the
# paths into those registers to that larger uncertainty.
if {[info exists ::env(A1_REPAIR_UNCERTAINTY)] && $::env(A1_REPAIR_UNCERTAINTY) ne ""} {
  set kept_clocks {}
  foreach register $::env(KEPT_REGISTERS) {
    regsub {\[\d+\]$} $register {} word
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match "$word*" [$inst getName]] && [[$inst getMaster] findMTerm D] ne "NULL"} {
        lappend kept_clocks [$inst getName]/CLK
      }
    }
  }
  if {[llength $kept_clocks] == 0} {
    error "no register of KEPT_REGISTERS ($::env(KEPT_REGISTERS)) is placed"
  }
  set_clock_uncertainty -setup $::env(A1_REPAIR_UNCERTAINTY) [get_pins $kept_clocks]
}
