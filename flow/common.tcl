set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

proc run_hook {name} {
  set path $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}

# a step that only the tool's own commands can do, which must exist
proc run_tool_step {name} {
  set path $::env(FLOW_HOOKS)/$name.tcl
  if {![file exists $path]} {
    error "no script for the step $name in $::env(FLOW_HOOKS)"
  }
  uplevel #0 [list source $path]
}

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

# the slow and fast corners in one session, for setup and hold repair; a
# block's view and the typical-only memory views go into both
proc read_corner_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    set cells $::env([string toupper $corner]_LIB_FILES)
    foreach lib $cells {
      read_liberty -corner $corner $lib
    }
    foreach lib $::env(ADDITIONAL_LIBS) {
      read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $lib]
    }
  }
}

# a query in the constraints that finds nothing stops the stage, unless the
# constraints ask for that with -quiet
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::query_misses {}
  foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::query_misses "QUERY $args"
      }
      return $found
    }]
  }
  read_sdc $::env(SDC_FILE)
  foreach query $queries {
    rename ::$query {}
    rename ::flow_$query ::$query
  }
  if {[llength $::query_misses] > 0} {
    foreach miss $::query_misses {
      puts "constraint matches nothing: $miss"
    }
    error "[llength $::query_misses] queries in $::env(SDC_FILE) match nothing"
  }
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  run_hook constraints
}

proc load_stage {name {corners slow}} {
  if {$corners eq "slow"} {
    read_views
  } else {
    read_corner_views
  }
  read_db $::env(BUILD_DIR)/$name.odb
  read_constraints
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  write_def $::env(BUILD_DIR)/$name.def
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}
