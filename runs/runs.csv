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
lane_route,sbt_lane,4_cts,31175,4441.6,58.7,29.9,0.0,14.9,,,clock tree with hold repair at the fast corner; estimated wires
lane_route,sbt_lane,5_1_global_route,31596,4483.4,59.0,21.7,0.0,15.0,0,,repair on the routes' estimates
lane_route,sbt_lane,5_route,31596,4483.4,59.0,24.4,0.0,13.6,0,0,extracted; memory edges blocked for the router
lane_route,sbt_lane,signoff,31683,4474.0,58.9,30.1,0.0,2.3,0,0,lane_full_1; failed on tie net names, port buffers and memory clock slew
lane_route,sbt_lane,signoff,31596,4483.4,59.0,36.6,0.0,13.1,0,0,lane_full_2; every check but record passed
lane_route,sbt_lane,5_route,31568,4471.5,58.9,30.8,0.0,12.2,0,0,M5 supply pins at 2.7 um; repair on extracted wires
top_route,sbt_rdo,5_route,28751,3671.8,85.1,-195.5,-15755.1,0.1,0,0,crosstalk cures of the repair on global routes left on
top_route,sbt_rdo,5_route,25671,3406.6,84.7,-24.8,,14.0,0,0,crosstalk cures off; port buffers; lanes' scan inputs miss
top_route,sbt_rdo,5_route,26225,3439.3,84.8,-21.2,-36.0,14.2,0,0,two and one delay buffers at lanes 3 and 2
top_route,sbt_rdo,signoff,26225,3439.3,84.8,-22.0,-36.5,14.2,0,0,top_full_1; failed slack ir gatesim levels; drop 3.10%
top_route,sbt_rdo,4_cts,22470,3013.8,84.2,22.8,0.0,15.0,,,final grid; four and two delay buffers
top_route,sbt_rdo,5_1_global_route,25296,3294.5,84.6,-106.6,-11221.1,15.1,0,,routes' estimates
top_route,sbt_rdo,5_route,25368,3301.1,84.6,7.7,0.0,15.0,0,0,final grid; repair on extracted wires; drop 0.88% by a copy of the sign-off script
lane_route,sbt_lane,signoff,31568,4471.5,58.9,34.4,0.0,12.6,0,0,lane_full_3 with --record; SIGNOFF PASS
top_route,sbt_rdo,signoff,25368,3301.1,84.6,-3.6,-3.6,,0,,top_full_2; only setup at the decide clock gate failed before the run was stopped in drc
top_route,sbt_rdo,6_final,25368,3301.1,84.6,4.0,0.0,15.0,0,0,SLVT clock gate in decide; top_full_3 runs on this layout
top_route,sbt_rdo,6_final,25365,3301.4,84.6,15.2,0.0,15.0,0,0,commit 3bdd323; post-route repair aims at 20 ps
flat_timing,sbt_rdo,flat,,,,1.7,0.0,12.6,,,top_full_4 with lane_full_3; lane budgets refuted
top_signoff,sbt_rdo,signoff,25365,3301.4,84.6,9.5,0.0,15.1,0,0,top_full_5; SIGNOFF PASS
scan_ports,sbt_lane,6_final,31602,4487.5,58.9,4.1,0.0,11.5,0,0,lane at 72% and 68% outside; scan setup false paths
scan_ports,sbt_rdo,5_route,,,,,,,,4251,spine-centre region for the lane-interface registers; route stopped with 4251 faults (congestion at the spine's west half); region dropped
scan_ports,sbt_rdo,6_final,24669,3284.0,84.6,21.2,0.0,14.9,0,0,top_b; no lane clock offsets; flat hold -13.3 ps at the CU-stream port registers
lane_budgets,sbt_lane,6_final,31602,4487.5,58.9,1.3,0.0,10.1,0,0,run_d; cost and select at 75%
lane_budgets,sbt_rdo,6_final,,,84.6,21.0,0.0,16.3,0,0,run_d; port hold margin 30 ps; flat setup +18.9 ps hold +12.0 ps; cand_ready at 76.3% outside
lane_budgets,sbt_lane,6_final,,4517.9,59.2,8.7,0.0,12.4,0,0,run_e; outputs at 80%
lane_budgets,sbt_rdo,6_final,,3450.7,84.6,20.8,0.0,15.4,0,0,run_e; flat setup +21.3 ps hold +13.3 ps; every lane pin within its share
lane_signoff,sbt_lane,signoff,32084,4517.9,59.2,9.8,0.0,10.2,0,0,lane_s3 with --record; SIGNOFF PASS
top_signoff,sbt_rdo,signoff,,3450.7,84.6,25.0,0.0,15.2,0,0,top_s2; failed crossings (scan inputs), ir 1.14%, levels, record
top_grid,sbt_rdo,signoff,,,,,,,,,trial with M5 straps over the memories: ir 1.12% at the east clock buffers; with one M7 pair more at the east edge: ir 0.83%
a1,sbt_lane,signoff,32084,4517.9,59.2,9.4,0.0,10.3,0,0,lane_a1_s2 with --record; SIGNOFF PASS; 0 cells added removed or moved; lambda_q slack 399.7 ps before and 328.1 ps after
top_grid,sbt_rdo,signoff,,,,,,,,,top_s3; ir 1.11% VDD at u_lane0 after the grid changes; lane M6 offset fixed for the former lane height
top_grid,sbt_rdo,6_final,,,84.6,21.8,0.0,15.7,0,0,run_g; lane M6 straps centred on the lane pins; flat setup +22.7 ps hold +13.3 ps, every lane pin within its share
release,sbt_lane,signoff,,4517.9,59.2,9.8,0.0,10.2,0,0,lane_rel; signoff run --release; SIGNOFF PASS
release,sbt_lane_a1,signoff,,4517.9,59.2,9.4,0.0,10.3,0,0,lane_a1_rel; signoff run --release; SIGNOFF PASS
release,sbt_rdo,signoff,,3343.2,84.7,27.8,0.0,15.3,0,0,top_rel; signoff run --release; SIGNOFF PASS
release,sbt_rdo_a1,signoff,,3343.2,84.7,19.7,0.0,15.3,0,0,top_a1_rel; signoff run --release; SIGNOFF PASS; own A1 equivalence proof inconclusive (budget)
release_run,sbt_rdo,signoff,26068,3343.2,84.7,27.8,0.0,,0,,make signoff at afe4526 from a clean checkout; lanes and tops side by side; sbt_lane PASS; sbt_rdo FAIL on levels and record (lane run not ended; power 26.3 mW); stopped
release_run,sbt_lane_a1,signoff,32084,4517.9,59.2,9.4,0.0,10.3,0,,make signoff at df1f17e; FAIL on RTL checks (patched tree rebuilt under the run by the A1 equivalence step beside it); own checks passed; stopped
release_run,sbt_lane,signoff,32084,4517.9,59.2,9.8,0.0,10.2,0,0,make signoff at 9664fad from a clean checkout; SIGNOFF PASS
release_run,sbt_lane_a1,signoff,32084,4517.9,59.2,9.4,0.0,10.3,0,0,make signoff at 9664fad; SIGNOFF PASS
release_run,sbt_rdo,signoff,26068,3343.2,84.7,27.8,0.0,15.3,0,0,make signoff at 9664fad; SIGNOFF PASS; ir 0.78%; 166.5 mW
release_run,sbt_rdo_a1,signoff,26068,3343.2,84.7,19.7,0.0,15.3,0,0,make signoff at 9664fad; SIGNOFF PASS
top_area_fp2,sbt_rdo,4_cts,23787,3088.5,92.3,14.2,0.0,15.0,,,working tree after 1c117e2 with west strip 8 um; east strip 6 um; spine 11 um; gaps 1.296 um; channels 0.864 um; die 72974 um2; global route failed (1454 nets across 1326 tracks beside u_cub1)
top_area_fp1,sbt_rdo,6_final,26955,3433.2,91.0,24.4,0.0,15.9,0,0,working tree after 1c117e2 with west strip 10 um; east strip 8 um; spine 12 um; gaps 2.16 um; channels 0.864 um; die 74445 um2; SLVT 28.0%; A1 script stopped (spine repeaters 132 um apart)
top_area_fp3,sbt_rdo,6_final,27336,3440.7,91.1,1.0,0.0,15.2,0,0,working tree after 1c117e2 with west strip 10 um; east strip 6 um; spine 14 um; gaps 1.296 um; channels 0.864 um; die 74362 um2; SLVT 22.4%
top_area_a1,sbt_rdo_a1,6_final,27584,3474.8,91.0,-28.1,-28.1,15.7,0,0,working tree before 6fc5e9b: fp1 with five spine stations and no A1 repair uncertainty; A0 +13.1 ps; res_ready into u_decide.res_flag_q after the A1 gates
top_area_final,sbt_rdo,6_final,27779,3491.5,91.1,20.9,0.0,15.8,0,0,commit 8169fff; die 74445 um2; SLVT 7.6% after threshold recovery (29.7% before); A1 +20.9 ps with res_flag_q at +21.9 ps
top_r11,sbt_rdo,signoff,24160,3260.0,91.1,23.1,0.0,15.5,0,0,commit aeb0cdf layouts; signoff run --record; SIGNOFF PASS; die 74445 um2; ir 0.87%; 166.4 mW
top_a1_r11,sbt_rdo_a1,signoff,24160,3260.0,91.1,21.9,0.0,15.5,0,0,commit aeb0cdf layouts; signoff run --record; SIGNOFF PASS; 166.1 mW
release_1_1,sbt_lane,signoff,32084,4517.9,59.2,9.8,0.0,10.2,0,0,make signoff SIGNOFF_FLAGS=--release at 05fe412 from a clean checkout; SIGNOFF PASS
release_1_1,sbt_lane_a1,signoff,32084,4517.9,59.2,9.4,0.0,10.3,0,0,make signoff SIGNOFF_FLAGS=--release at 05fe412; SIGNOFF PASS
release_1_1,sbt_rdo,signoff,24160,3260.0,91.1,23.1,0.0,15.5,0,0,make signoff SIGNOFF_FLAGS=--release at 05fe412; SIGNOFF PASS; die 74445 um2; 166.4 mW
release_1_1,sbt_rdo_a1,signoff,24160,3260.0,91.1,21.9,0.0,15.5,0,0,make signoff SIGNOFF_FLAGS=--release at 05fe412; SIGNOFF PASS; 166.1 mW
bench_r12,sbt_rdo,bench,,,,,,,,,signoff run --only lock design bench coverage mutants on the gated RTL (commit d2245d6); mutants 28 of 30 with 1 equivalent; control 19 of 20; cu16_cycles 1196
lane_g1,sbt_lane,6_final,32909,4586.8,59.4,11.3,0.0,10.6,0,0,memory gates on the leaf buffer's input net; flow extraction; memory pins +38 to +46 ps after the flip-flops at SS; 2747 hold buffers
lane_g1,sbt_lane,signoff,32909,4586.8,59.4,16.0,0.0,11.1,0,0,signoff run on lane_g1; every check passed but record; 14.24 mW
top_g1,sbt_rdo,6_final,29505,3625.0,91.2,21.5,0.0,13.3,0,0,on lane_g1; top registers 482.5 ps mean at SS (release 1.1 400.2); flat timing on flow extraction: hold -8.3 ps and 60 lane pins short of their budgets
bcast_g1,sbt_rdo,3_2_place,19834,2784.9,90.3,-3.9,-7.3,19.5,,,BROADCAST_REGION middle on lane_g1; the same top without it -40.1 ps and TNS -170 ps at placement
bcast_g1,sbt_rdo,5_route,,,,,,,15730,1133,global route 12141 gcell edges over capacity (3131 without); detailed route faults left; dropped
lane_g2,sbt_lane,6_final,31973,4505.9,58.9,7.1,0.0,10.3,0,0,memory gates one tree level higher (MEMORY_GATE_LEVELS 1); memory pins -4 to +3 ps at SS
lane_g2,sbt_lane,signoff,31973,4505.9,58.9,9.1,0.0,11.6,0,0,signoff run --record on commit c0021fd; SIGNOFF PASS; 14.22 mW
lane_a1_g2,sbt_lane_a1,signoff,31973,4505.9,58.9,6.1,0.0,11.6,0,0,signoff run --record; SIGNOFF PASS; 56 nets rerouted; 14.02 mW
top_g2,sbt_rdo,6_final,26679,3400.7,90.9,8.6,0.0,13.1,0,0,on lane_g2; top registers 406.6 ps mean at SS; flat timing on flow extraction: 24 lane input pins short of their budgets (-57.5 ps at u_lane1/rst_n)
top_g3,sbt_rdo,6_final,27447,3464.0,91.0,-0.3,-0.3,15.7,0,0,lane inputs held to their shares less 30 ps in repair (wns includes those limits); flat: 3 pins short (-17.3 ps at u_lane3/bc_data[75])
top_g4,sbt_rdo,6_final,27343,3485.9,91.0,24.5,0.0,15.9,0,0,margin 70 ps (commit 783a765); flat timing on flow extraction passes: setup +24.3 ps; hold +11.1 ps; least budget slack 14.2 ps
lane_s12,sbt_lane,signoff,31973,4505.9,58.9,9.1,0.0,11.6,0,0,signoff run --record on the layout of commit c0021fd with the RTL of 7df4e43 (assertion lines only; netlist byte-identical); SIGNOFF PASS; 14.22 mW; drop 0.19%
lane_a1_s12,sbt_lane_a1,signoff,31973,4505.9,58.9,6.1,0.0,11.6,0,0,signoff run --record; SIGNOFF PASS; 56 nets rerouted; 14.02 mW
ci_r12,all,ci,,,,,,,,,make ci at commit bcccada in the working build: ci 12 passed 0 failed; mutants 28 of 30 with 1 equivalent
top_s12,sbt_rdo,signoff,27343,3485.9,91.0,31.7,0.0,15.6,0,0,signoff run --record on the layout of commit 783a765 (RTL of 7df4e43); SIGNOFF PASS; 65.25 mW with the lanes; drop 0.58%
top_a1_s12,sbt_rdo_a1,signoff,27343,3485.9,91.0,31.7,0.0,15.6,0,0,signoff run --record; SIGNOFF PASS; 40 nets rerouted; no cell changed; 64.38 mW
own_r12,all,own checks,,,,30.2,0.0,12.5,,,on the layouts of commit 783a765 and the sign-off runs lane_s12 and top_s12: a1-equivalence; XOR; floorplan; spares; SLVT; reset; scan; flat timing (least lane budget slack 18.1 ps) and both clock reports pass
release_1_2_try1,all,layout,,,,,,,,,make signoff SIGNOFF_FLAGS=--release from a clean clone of 9a1f592; stopped during the lanes' sign-off: the top's layout differed from the working build from global placement on (25848 against 27343 cells); stamps lacked the constraints and the lanes' views; the lane was one row pair taller than release 1.1's
outline_h1,sbt_lane,signoff timing,32545,4555.8,59.4,1.0,0.0,8.0,,0,outline of release 1.1 held; tree skew limit 25 ps: 9 to 10 levels and 304 to 310 ps of latency; signoff run --only parasitics slack clocks
outline_v2,sbt_lane,signoff timing,32642,4547.9,59.4,5.8,0.0,10.5,,0,outline held; leaf clusters of 30 um: 8 to 9 levels and 264 to 279 ps; signoff run --only parasitics slack clocks
outline_v1,sbt_lane,signoff timing,32222,4513.4,59.1,7.3,0.0,12.4,,0,outline held; tree skew limit 40 ps: 6 to 7 levels and 258 to 272 ps; signoff run --only parasitics slack clocks; kept
lane_s13,sbt_lane,signoff,32222,4513.4,59.1,7.3,0.0,12.4,0,0,signoff run --record on the layout of commit 1d77e25 (lane outline of release 1.1 held); SIGNOFF PASS; 13.99 mW; drop 0.10%
lane_a1_s13,sbt_lane_a1,signoff,32222,4513.4,59.1,4.2,0.0,12.5,0,0,signoff run --record; SIGNOFF PASS; 56 nets rerouted; no cell changed; 13.80 mW
top_s13,sbt_rdo,signoff,27311,3442.3,91.0,19.3,0.0,15.3,0,0,signoff run --record on the layout of commit 1d77e25; SIGNOFF PASS; 64.36 mW with the lanes; drop 0.34%; tree skew limit 25 ps
top_a1_s13,sbt_rdo_a1,signoff,27311,3442.3,91.0,19.0,0.0,15.3,0,0,signoff run --record; SIGNOFF PASS; 40 nets rerouted; no cell changed; 63.51 mW
own_r13,all,own checks,,,,19.7,0.0,12.4,,,on the layouts of commit 1d77e25: a1-equivalence; XOR; floorplan; spares; SLVT; reset and scan pass; flat timing fails (lane budget -18.7 ps at u_lane3/bc_data[96]) and the top's clock report fails (port spread 60.3 ps against 44.4 ps)
top_tree_66,sbt_rdo,signoff timing,26453,3403.9,90.9,29.9,0.0,15.0,,0,tree skew limit 66 ps; signoff run --only parasitics slack clocks; flat passes (budget slack 11.5 ps; port spread 39.8 ps); kept
top_margin_100,sbt_rdo,signoff timing,26974,3422.5,,23.0,0.0,11.7,,0,lane input repair margin 100 ps with skew limit 25 ps; flat budgets fail (-24.7 ps at u_lane2/rst_n); port spread 78.9 ps
top_tree_66_margin_100,sbt_rdo,signoff timing,26748,3406.4,,6.1,0.0,14.0,,0,skew limit 66 ps and repair margin 100 ps; flat passes (budget slack 13.8 ps; port spread 35.9 ps); setup 23.8 ps lower than the limit alone
top_s14,sbt_rdo,signoff,26453,3403.9,90.9,29.9,0.0,15.0,0,0,signoff run --record on the layout of commit b800874 (top tree skew limit 66 ps; lanes of lane_s13); SIGNOFF PASS; 64.20 mW with the lanes; drop 0.32%
top_a1_s14,sbt_rdo_a1,signoff,26453,3403.9,90.9,29.1,0.0,15.0,0,0,signoff run --record; SIGNOFF PASS; 40 nets rerouted; no cell changed; 63.35 mW
own_r14,all,own checks,,,,19.7,0.0,12.4,,,on the layouts of commit b800874 and the sign-off runs lane_s13 and top_s14: a1-equivalence; XOR; floorplan; spares; SLVT; reset; scan; flat timing (least lane budget slack 11.5 ps at u_lane3/bc_data[101]) and both clock reports (top port spread 39.8 ps) pass
release_1_2,all,signoff,,,,,,,,,make signoff SIGNOFF_FLAGS=--release from a fresh clone of 61361af with an empty build folder: layouts in 9 minutes; signoff 13 passed 0 failed in 79 minutes; SIGNOFF PASS at sbt_lane sbt_lane_a1 sbt_rdo sbt_rdo_a1 with the record check; layouts byte-identical to the working build
ci_r13,all,ci,,,,,,,,,bash .ci/run from a fresh clone of 8fc6808 with an empty HOME and an empty build folder on three CPUs: ci 12 passed 0 failed in about 18 minutes
repair_r1,sbt_lane,signoff timing,32277,4529.2,59.2,-4.5,-91.9,15.0,,,RTL of dec3a65 (32-point row and pass-1 pop order repaired); signoff run --only parasitics slack clocks; 56 input port paths miss (bc_data[102]); flow read +5.9 ps
repair_r2,sbt_lane,signoff timing,32219,4525.9,59.2,-2.7,-14.5,,,,routed repair margin 20 ps: its round was undone; 11 input port paths miss (sel_data[1]); margin set back to 5 ps
repair_r3,sbt_lane,signoff timing,32277,4529.2,59.2,10.2,0.0,15.0,,,input paths under 20 ps take faster flavours after the routed repair (207 paths; 282 swaps); kept
repair_top1,sbt_rdo,signoff timing,26377,3385.6,90.9,21.0,0.0,16.1,,,on the lane of repair_r3; flat timing passes (setup +27.0 ps; hold +15.0 ps; least lane budget slack 4.5 ps at u_lane3/bc_data[128]; port spread 35.2 ps of 44.4 ps)
lane_s14,sbt_lane,signoff,32277,4529.2,59.2,10.2,0.0,15.0,0,0,signoff run --record on the layout of commit badb3ef (transform repair; input path step); SIGNOFF PASS; 14.04 mW; drop 0.32%
lane_a1_s14,sbt_lane_a1,signoff,32277,4529.2,59.2,10.0,0.0,14.3,0,0,signoff run --record with the A1 bench of c781de6 (a first run failed its design check with 14 bench runs against twelve); SIGNOFF PASS; 56 nets rerouted; no cell changed; 13.84 mW
top_s15,sbt_rdo,signoff,26377,3385.6,90.9,21.0,0.0,16.1,0,0,signoff run --record on the layout of commit badb3ef; SIGNOFF PASS; 64.30 mW with the lanes; drop 0.32%
top_a1_s15,sbt_rdo_a1,signoff,26377,3385.6,90.9,17.4,0.0,16.1,0,0,signoff run --record with the A1 bench of c781de6; SIGNOFF PASS; 40 nets rerouted; no cell changed; 63.44 mW
own_r15,all,own checks,,,,27.0,0.0,15.0,,,on the layouts of commit badb3ef and the sign-off runs lane_s14 and top_s15: a1-equivalence; XOR; floorplan; spares; SLVT; reset; scan; flat timing (least lane budget slack 4.5 ps at u_lane3/bc_data[128]) and both clock reports (top port spread 35.2 ps) pass
ci_r15,all,ci,,,,,,,,,bash .ci/run from a fresh clone of badb3ef with an empty HOME and an empty build folder on three CPUs: ci 14 passed 0 failed in about 20 minutes
release_1_2_1,all,signoff,,,,,,,,,make signoff SIGNOFF_FLAGS=--release from a fresh clone of 3af1513 with an empty build folder: layouts in 8 minutes; signoff 13 passed 0 failed in 88 minutes; SIGNOFF PASS at sbt_lane sbt_lane_a1 sbt_rdo sbt_rdo_a1 with the record check; layouts byte-identical to the working build; make handoff built both revisions
ci_r16,all,ci,,,,,,,,,bash .ci/run from a fresh clone of a537cae with an empty HOME and an empty build folder on CPUs 0-3: ci 14 passed 0 failed in 18 minutes
