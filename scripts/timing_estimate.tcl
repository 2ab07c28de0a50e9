foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
source $::env(TIMING_RC)
estimate_parasitics -placement -spef_file $::env(TIMING_SPEF)
write_verilog -remove_cells $::env(TIMING_PHYSICAL_CELLS) $::env(TIMING_NETLIST)
