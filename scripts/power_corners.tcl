proc report_line {args} {
  puts "POWER [join $args \t]"
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# The kit's SIMPLE libraries hold timing groups from output pins, and the timer
# would warn about every one.
catch {sta::suppress_msg 1212}

# libraries and netlist
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# leaf cells that are not standard cells, and cells without a Liberty view
set missing {}
set refs {}
set macros {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  set ref [get_property $inst ref_name]
  if {![dict exists $refs $ref]} {
    dict set refs $ref [llength [get_lib_cells -quiet */$ref]]
  }
  if {[dict get $refs $ref] == 0} {
    lappend missing $ref
  } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} $ref]} {
    lappend macros $inst
  }
}
if {[llength $missing] > 0} {
  report_line abort "no Liberty view of [lsort -unique $missing]"
  exit 3
}

# port loads, read before the parasitics so that no delay is kept from before them
# The run writes its SDC in ns and pF without a set_units line, and the kit's
# Liberty would otherwise make them ps and fF.
set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}
read_spef $::env(POWER_SPEF)

# drivers with loads but without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set drivers [llength [get_pins -hierarchical -quiet -filter "direction == output" *]]
set unannotated {}
foreach line [split $annotation \n] {
  if {[string match "  *" $line]} continue
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL"} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] + [llength [get_ports -quiet -of_objects $net]] == 0} continue
  lappend unannotated $name
}
report_line parasitics $drivers [llength $unannotated] [lrange $unannotated 0 9]

# activity
# The file names a pin by its hierarchical name with dots for slashes and no escapes.
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name density duty
  set activity($name) [list $density $duty]
}
close $file
set pins 0
set annotated 0
set first_missing {}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    sta::set_power_pin_activity $pin {*}$activity($name)
    set used($name) 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[get_property $pin direction] eq "internal" || [llength $net] == 0 || $net eq "NULL"} continue
  incr pins
  if {[info exists activity($name)]} {
    incr annotated
  } elseif {[llength $first_missing] < 10} {
    lappend first_missing $name
  }
}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  set name [plain_name $port]
  incr pins
  if {[info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
    set used($name) 1
    incr annotated
  } elseif {[llength $first_missing] < 10} {
    lappend first_missing $name
  }
}
report_line activity $pins $annotated [array size activity] [array size used] $first_missing

# power
foreach inst $macros {
  report_line macro [plain_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]
}
with_output_to_variable json { report_power -format json -digits 9 }
report_line design [string map {\n { }} $json]
report_line done
