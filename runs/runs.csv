run,level,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
first_synthesis,sbt_lane,1_synth,38519,6104.7,,,,,,,RTL before its first commit; N_MULT 8; N_MULT 4 gave 33658 cells
first_synthesis,sbt_rdo,1_synth,14863,2116.6,,,,,,,RTL before its first commit; lane as a black box
top_placement,sbt_rdo,3_2_place,22066,2957.7,81.3,-853.0,-130558.0,-2.7,0.094,,no unit regions and no setup repair
top_placement,sbt_rdo,3_2_place,18969,2744.5,82.3,41.7,0.0,-5.3,0.096,,unit regions; setup repair; synthesis derate 1.10; wires on M4 to M7
lane_placement,sbt_lane,1_synth,34388,5544.0,,,,,,,commit c68ea0d; N_MULT 4
lane_placement,sbt_lane,3_2_place,36521,6428.6,56.4,35.2,0.0,-5.6,0.0996,,commit c68ea0d; cells without spares and taps
top_placement,sbt_rdo,1_synth,14777,2112.5,,,,,,,commit c68ea0d
top_placement,sbt_rdo,3_2_place,18954,2741.1,84.9,7.8,0.0,-5.4,0.0986,,commit c68ea0d; narrower strips; utilization counts the lanes as macros
top_placement,sbt_rdo,3_2_place,19950,2789.6,,-91.3,-1429.7,-5.4,0.0981,,commit c68ea0d; kit's wire values
scan_pins,sbt_rdo,3_2_place,19254,2739.3,84.0,-55.0,-744.3,-5.4,,,working tree after c68ea0d; top scan pins at the far ends of their edges
scan_pins,sbt_rdo,3_2_place,19132,2733.7,84.0,21.9,0.0,-5.4,0.0966,,working tree after c68ea0d; top scan pins lowest on their edges
scan_pins,sbt_lane,3_2_place,27183,4003.0,56.8,38.9,0.0,-11.1,0.0993,,working tree after c68ea0d; lane scan pins at the chains' feet; utilization target 57
step_store,sbt_lane,1_synth,25826,3571.8,,,,,,,commit bd910cd; step record in u_trp1 (34388 cells before)
trellis_loop,sbt_lane,3_2_place,,,,58.6,,,,,commit bd910cd; path-metric loop only
