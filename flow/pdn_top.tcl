add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps in the top's own rows, M6 and M7 straps over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
# The last pair of that pitch can fall short of the east edge, where the
# output memories' clock buffers and port logic stand, so one pair more goes
# midway between it and the core's edge, on the M7 tracks of the others,
# where it fits.
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set last_pair [expr {1.0 + floor(($core_width - 1.0 - 1.216) / 10.8) * 10.8}]
if {$last_pair + 5.44 + 1.216 <= $core_width} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset [expr {$last_pair + 5.44}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cuts between M6 and M7 stand closer than the kit's V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Each lane's M5 supply pins join M6 straps of their own. Sign-off feeds each
# lane's current in at the middle of these pins, so the straps over the lanes
# stand close enough that no pin runs far to one of its own net; the spine
# below keeps the sparse straps and its routing room.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells sbt_lane
# the pair's centres stand 0.336 um either side of the pins' middle
set lane_height [expr {[[[ord::get_db] findMaster sbt_lane] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set lane_offset [expr {fmod($lane_height / 2 - 0.336, 5.4)}]
add_pdn_stripe -grid lanes -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset $lane_offset
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.08 0.08}

# The memories' M4 stripes join M5 straps of their own at half the core's
# pitch, since an output memory is only 8.3 um wide and the core's straps
# cross it once or twice, depending on where the lanes leave it.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} -halo $::env(MACRO_HALO)
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
