source $::env(FLOW_DIR)/common.tcl

read_views
read_verilog $build/1_synth.v
link_design $level
read_constraints

# outline
source $build/floorplan_plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# macros
foreach place $macro_places {
  lassign $place name master x y orient
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "no instance $name of $master"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# channels for hold buffers, and cell-free channels between blocks
foreach area $channel_blockages {
  lassign $area x0 y0 x1 y1 density
  if {$density > 0} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density
  } else {
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
}

# pins
foreach place $pin_places {
  lassign $place port layer x y size
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# regions that hold each unit's cells near its data
# a cell goes to the first region whose patterns match it
foreach region $unit_regions {
  lassign $region name patterns boxes
  set fence [odb::dbRegion_create [block] $name]
  $fence setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $fence [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $fence $name]
  set members 0
  foreach inst [[block] getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "no cell matches $patterns for the region $name"
  }
  puts "region $name: $members cells"
}

run_hook floorplan
save_stage 2_1_floorplan
