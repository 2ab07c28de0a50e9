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
