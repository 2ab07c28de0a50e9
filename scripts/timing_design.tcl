proc report_line {args} {
  puts "TIMING [join $args \t]"
}

proc stop {message} {
  report_line abort $message
  exit 3
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc cell_of {pin} {
  return [get_property [get_cells -quiet [instance_of $pin]] ref_name]
}

# libraries and netlists
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}

# The layout tool flattens the netlist unless told to keep the hierarchy, and
# sta keeps it anyway and refuses the flag.
set top $::env(TIMING_TOP)
if {[catch {link_design -hier $top}]} {
  link_design $top
}
set instances $::env(TIMING_INSTANCES)
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    stop "$instance is not a module instance of the linked design"
  }
  report_line instance $instance [get_property $cell ref_name] [llength [get_cells -quiet $instance/*]]
}

# parasitics, the top's first and then each copy's under its instance
if {$::env(TIMING_TOP_SPEF) ne ""} {
  read_spef $::env(TIMING_TOP_SPEF)
}
foreach instance $instances spef $::env(TIMING_INSTANCE_SPEFS) {
  read_spef -path $instance $spef
}

# drivers left without parasitics, other than tie cells and unloaded outputs
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set drivers [llength [get_pins -hierarchical -quiet -filter "direction == output" *]]
set missing {}
foreach line [split $annotation \n] {
  # sta lists the loads that a partly annotated driver misses under it, indented further
  if {[string match "  *" $line]} continue
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [string match {\[*} $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    lappend missing $name
    continue
  }
  if {[string match TIE* [cell_of $pin]]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL"} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $loads] + [llength $ports] == 0} continue
  lappend missing $name
}
report_line annotation $drivers [llength $missing] [lrange $missing 0 19]

# constraints
set ::clock_tree_built $::env(TIMING_TREE_BUILT)
read_sdc $::env(TIMING_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every memory view of the kit is typical only. The lane's constraints give
# the lane's memories the same 10% derate as the top's give its own, so the
# flat run applies it to all of them.
foreach name $::env(TIMING_TYPICAL_ONLY) {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}
