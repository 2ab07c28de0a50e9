set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# libraries, macros last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE)

# sources
set options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)

# cells take the name of their module, whose borders they keep, so that
# layout can group a unit's cells by name
if {$::env(SYNTH_UNIT_NAMES)} {
  set_keep_hierarchy -all
}

# registers are paired by name with the RTL, and constant ones stay, so the
# A0 registers that revision A1 rewires are not optimised away
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# synthesis keeps no margin for what layout loses, so its late derate stands
# above the constraints' own
set_timing_derate -late -cell_delay $::env(SYNTH_LATE_DERATE)
set_timing_derate -late -net_delay $::env(SYNTH_LATE_DERATE)

# instantiated clock gates
foreach pattern $::env(KEEP_CELLS) {
  set cells [get_cells -quiet -hierarchical $pattern]
  if {[llength $cells] == 0} {
    error "no cell matches $pattern"
  }
  puts "kept as placed: [llength $cells] cells of $pattern"
  set_dont_touch $cells
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat -paths $out/1_synth.v
write_register_record -flat $out/registers.tsv
report_results > $out/reports/synth_results.txt
report_cell_usage -flat > $out/reports/synth_usage.txt
report_estimate > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
