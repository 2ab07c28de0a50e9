name,figure,value
sbt_lane,bench_cu16_cycles,1196
sbt_lane,bench_cu16_interval,1604.6
sbt_lane,bench_cycles,73842
sbt_lane,bench_multipliers,4
sbt_lane,cell_area_um2,4471.5
sbt_lane,core_area_um2,14329.2
sbt_lane,die_area_um2,14883.3
sbt_lane,excepted_endpoints,0
sbt_lane,exceptions,2
sbt_lane,hold_slack_ns,0.01261
sbt_lane,period_ns,0.8888
sbt_lane,power_mw,34.9444
sbt_lane,setup_slack_ns,0.034378
sbt_lane,synth_cells,25831
sbt_lane,timed_endpoints,20686
sbt_lane,wire_length_um,184929
sbt_rdo,bench_cu16_cycles,1196
sbt_rdo,bench_cu16_interval,1604.6
sbt_rdo,bench_cycles,73842
sbt_rdo,bench_multipliers,4
sbt_rdo,cell_area_um2,3301.41
sbt_rdo,core_area_um2,78389.1
sbt_rdo,cu16_cycles_at_8,598
sbt_rdo,die_area_um2,79705
sbt_rdo,excepted_endpoints,0
sbt_rdo,exceptions,2
sbt_rdo,hold_slack_ns,0.015122
sbt_rdo,period_ns,0.8888
sbt_rdo,power_mw,166.072
sbt_rdo,setup_slack_ns,0.00953
sbt_rdo,synth_cells,14778
sbt_rdo,timed_endpoints,17086
sbt_rdo,wire_length_um,570923
