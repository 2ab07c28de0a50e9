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

# The lanes' views time a lane input against the lane's own register, which
# leaves the top side of the path far more than the lane's port budget, so
# repair would stop short of the budget that flat timing holds each lane pin
# to. Where LANE_INPUT_BUDGETS is set, the path to each lane input is held to
# its share of the period less LANE_BUDGET_MARGIN, counted from the launching
# register's clock pin. These limits serve repair only; sign-off times the
# lane pins by the views, and flat timing by the shares.
if {[info exists ::env(LANE_INPUT_BUDGETS)] && $::env(LANE_INPUT_BUDGETS) ne ""} {
  set period [get_property [get_clocks clk] period]
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [string match $::env(MEMORY_MASTERS) [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match $::env(LANE_BUDGET_SKIP) $name]} {
        continue
      }
      foreach entry $::env(LANE_INPUT_BUDGETS) {
        lassign [split $entry :] pattern share
        if {[string match $pattern $name]} {
          set_max_delay -ignore_clock_latency [expr {0.01 * $share * $period - $::env(LANE_BUDGET_MARGIN)}] \
            -to [get_pins [$inst getName]/$name]
          incr held
          break
        }
      }
    }
  }
  if {$held == 0} {
    error "LANE_INPUT_BUDGETS ($::env(LANE_INPUT_BUDGETS)) holds no lane input"
  }
  puts "lane inputs held to their budgets: $held"
}
