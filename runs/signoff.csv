name,figure,value
sbt_lane,bench_cu16_cycles,1196
sbt_lane,bench_cu16_interval,1604.6
sbt_lane,bench_cycles,73842
sbt_lane,bench_multipliers,4
sbt_lane,cell_area_um2,4529.2
sbt_lane,core_area_um2,14357
sbt_lane,die_area_um2,14910.8
sbt_lane,excepted_endpoints,16
sbt_lane,exceptions,4
sbt_lane,hold_slack_ns,0.014999
sbt_lane,period_ns,0.8888
sbt_lane,power_mw,14.0354
sbt_lane,setup_slack_ns,0.010177
sbt_lane,synth_cells,26296
sbt_lane,timed_endpoints,20686
sbt_lane,wire_length_um,183598
sbt_lane_a1,bench_cu16_cycles,1196
sbt_lane_a1,bench_cu16_interval,1568
sbt_lane_a1,bench_cycles,74104
sbt_lane_a1,bench_multipliers,4
sbt_lane_a1,cell_area_um2,4529.2
sbt_lane_a1,core_area_um2,14357
sbt_lane_a1,die_area_um2,14910.8
sbt_lane_a1,excepted_endpoints,16
sbt_lane_a1,exceptions,4
sbt_lane_a1,hold_slack_ns,0.014253
sbt_lane_a1,period_ns,0.8888
sbt_lane_a1,power_mw,13.8415
sbt_lane_a1,setup_slack_ns,0.009951
sbt_lane_a1,synth_cells,26009
sbt_lane_a1,timed_endpoints,20686
sbt_lane_a1,wire_length_um,184284
sbt_rdo,bench_cu16_cycles,1196
sbt_rdo,bench_cu16_interval,1604.6
sbt_rdo,bench_cycles,73842
sbt_rdo,bench_multipliers,4
sbt_rdo,cell_area_um2,3385.58
sbt_rdo,core_area_um2,73184.6
sbt_rdo,cu16_cycles_at_8,598
sbt_rdo,die_area_um2,74445.5
sbt_rdo,excepted_endpoints,72
sbt_rdo,exceptions,4
sbt_rdo,hold_slack_ns,0.016126
sbt_rdo,period_ns,0.8888
sbt_rdo,power_mw,64.3003
sbt_rdo,setup_slack_ns,0.021007
sbt_rdo,synth_cells,15096
sbt_rdo,timed_endpoints,17058
sbt_rdo,wire_length_um,585905
sbt_rdo_a1,bench_cu16_cycles,1196
sbt_rdo_a1,bench_cu16_interval,1568
sbt_rdo_a1,bench_cycles,74104
sbt_rdo_a1,bench_multipliers,4
sbt_rdo_a1,cell_area_um2,3385.58
sbt_rdo_a1,core_area_um2,73184.6
sbt_rdo_a1,cu16_cycles_at_8,598
sbt_rdo_a1,die_area_um2,74445.5
sbt_rdo_a1,excepted_endpoints,72
sbt_rdo_a1,exceptions,4
sbt_rdo_a1,hold_slack_ns,0.016126
sbt_rdo_a1,period_ns,0.8888
sbt_rdo_a1,power_mw,63.4441
sbt_rdo_a1,setup_slack_ns,0.017443
sbt_rdo_a1,synth_cells,15217
sbt_rdo_a1,timed_endpoints,17060
sbt_rdo_a1,wire_length_um,586560
