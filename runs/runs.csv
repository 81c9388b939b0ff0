run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,die_um,wall_time,record
place_01_first_rtl,detailed placement,-611.0,-372984.2,10.8,0,not routed,15272.0,136194,143.10x228.96,not recorded,place_01_first_rtl.rst
place_02_engine_pipeline,detailed placement,-276.9,-116542.0,11.4,0,not routed,15041.0,127506,144.45x231.12,not recorded,place_02_engine_pipeline.rst
place_03_estimator_pipeline,detailed placement,-240.6,-51248.8,13.4,0,not routed,15572.5,129785,148.50x237.60,not recorded,place_03_estimator_pipeline.rst
place_04_engine_stages,detailed placement,-26.7,-265.1,10.9,0,not routed,16771.4,133727,156.60x250.56,not recorded,place_04_engine_stages.rst
place_05_constants_into_regfile,detailed placement,-32.0,-270.3,11.8,0,not routed,16136.8,128777,153.90x246.24,not recorded,place_05_constants_into_regfile.rst
place_06_committed_flow,detailed placement,-20.7,-161.1,11.8,0,not routed,16139.3,128789,153.90x246.24,not recorded,place_06_committed_flow.rst
place_07_scan_ports_timed,detailed placement,-1614.5,-22797.6,6.5,not run,not routed,17367.5,129715,153.90x246.24,not recorded,place_07_scan_ports_timed.rst
place_08_scan,detailed placement,-91.6,-2012.4,19.9,not run,not routed,17206.7,127714,153.90x246.24,not recorded,place_08_scan.rst
cts_01_scan,clock tree,-96.5,-2207.1,8.8,not run,not routed,not recorded,142964,153.90x246.24,not recorded,cts_01.rst
grt_01,global route,-121.2,-3052.5,5.0,0,not routed,not recorded,not recorded,153.90x246.24,not recorded,grt_01.rst
place_09_scan_repair,detailed placement,-27.5,-434.6,19.9,not run,not routed,17193.3,127578,153.90x246.24,not recorded,place_09_scan_repair.rst
route_01,detailed routing (stopped),not routed,not routed,not routed,0,6885 at pass 1 (partial),not recorded,not recorded,153.90x246.24,not recorded,route_01.rst
cts_02,clock tree,-133.3,-3583.7,8.7,not run,not routed,not recorded,142625,153.90x246.24,not recorded,grt_02.rst
grt_02,global route,-119.9,-4217.7,5.0,0,not routed,not recorded,not recorded,153.90x246.24,not recorded,grt_02.rst
route_02,detailed routing and finish,-90.1,-2551.1,-5.6,0,0 (router),18638.1,137675,153.90x246.24,2 h 25 min detailed route at 8 threads,route_02.rst
signoff_01,full sign-off,-90.1,-2551.1,-3.4,0,0 judged,18475.8,137675,153.90x246.24,51 min at -j 10,signoff_01.rst
eco_01,ECO on the routed layout (stopped),-68.0 (before routing),-184 (before routing),repaired (before routing),not run,not routed,not recorded,not recorded,153.90x246.24,stopped after 13 min of routing,eco_01.rst
place_10_fast_add,detailed placement,-58.2,-3152.2,20.1,not run,not routed,17413.1,130171,153.90x246.24,"synthesis 11 min, placement 22 min at 8 threads",place_10_fast_add.rst
place_11_fast_mul,detailed placement,8.1,0.0,20.0,not run,not routed,17492.7,129080,153.90x246.24,"synthesis 14 min, placement 26 min at 8 threads",place_11_fast_mul.rst
cts_03,clock tree,-12.6,-12.6,7.5,not run,not routed,not recorded,137844,153.90x246.24,37 min at 8 threads,cts_03.rst
grt_03,global route,3.0,0.0,4.9,0,not routed,not recorded,not recorded,153.90x246.24,13 min at 8 threads,grt_03.rst
eco_02,ECO on the routed layout of route_02 (bounded routing; result not valid),-63.9 (73 nets unrouted),-463.5 (73 nets unrouted),-12.3 (73 nets unrouted),not run,0 (router),not recorded,not recorded,153.90x246.24,"routing about 14 min at 4 threads, 8.1 GB",eco_02.rst
route_03,detailed routing,not extracted,not extracted,not extracted,0,0 (router),not recorded,not recorded,153.90x246.24,"106 min at 14 threads (router 96.5 min), 41.2 GB",route_03.rst
place_11_rebuilt,synthesis and detailed placement from an empty build (commit 8396e9d),7.6,0.0,not recorded,not run,not routed,not recorded,not recorded,153.90x246.24,"synthesis 13 min, floorplan to scan 1 min, placement 15 min at 8 threads",grt_04.rst
cts_03_rebuilt,clock tree (same report as cts_03),-12.6,-12.6,7.5,not run,not routed,not recorded,137844,153.90x246.24,17 min at 8 threads,grt_04.rst
grt_04,global route with repair margins,10.1,0.0,4.3,0,not routed,not recorded,not recorded,153.90x246.24,17 min at 8 threads,grt_04.rst
route_04,detailed routing,-14.0 (extracted),-27.8 (extracted),1.8 (extracted),0,0 (router),not recorded,not recorded,153.90x246.24,"109 min at 14 threads (router 101 min), 40.9 GB",route_04.rst
eco_03,ECO on the routed layout of route_04,7.6,0.0,5.2,0,0 (router),not recorded,not recorded,153.90x246.24,"38 min at 8 threads, two routing sessions of 11 and 10 min",eco_03.rst
signoff_02,full sign-off (stopped before routing ended),met (slack group),met (slack group),met (slack group),0,3 M3.S.6 markers,not recorded,133209,153.90x246.24,"views 7 min, own checks 15 min, signoff stopped after 115 min at -j 8",signoff_02.rst
eco_04,ECO with long-net splitting and the M3 corner check (on route_04),7.5,0.0,-0.7,0,7 M3.S.6 markers (own corner check),not recorded,not recorded,153.90x246.24,"58.5 min at 8 threads, four routing sessions of 14, 12, 4 and 9 min",eco_04.rst
grt_05_clock_layers,global route with the clock nets on M4-M7 (experiment on cts_03; not routed),10.4,0.0,12.0,0,not routed,not recorded,not recorded,153.90x246.24,13 min at 6 threads,grt_05_clock_layers.rst
eco_05,ECO of the release candidate (on route_04),6.2,0.0,5.2,0,0 M3.S.6 markers (own corner check),not recorded,not recorded,153.90x246.24,"48.7 min at 8 threads, four routing sessions of 14, 12, 2 and 1 min",eco_05.rst
eco_06,ECO with the corner check on M2 too (stopped: router short against an M2 obstruction; not in the flow),not recorded,not recorded,not recorded,0,no database,not recorded,not recorded,153.90x246.24,50 min at 8 threads until the error,eco_06.rst
signoff_03,full sign-off (SIGNOFF FAIL: routing and drc corner spacing; electrical and clocks on stale pending rows),6.2 (signoff),met (slack group),5.2 (signoff),0,1 M2.S.6 marker; 12 corner-spacing violations (routing),18334,133245,153.90x246.24,"finish 9 min, signoff 113 min at -j 10 with views and own checks beside (30 min)",signoff_03.rst
eco_07,ECO with the router's rule check in tiles (stopped: the check kept reading the first wires; not kept),not recorded,not recorded,not recorded,0,29 router corner markers between two nets left after one round (own check),not recorded,not recorded,153.90x246.24,1 h 55 min at 8 threads until stopped (router checks 988 and 934 s),eco_07.rst
eco_08,ECO with the router's check in its own session and wider corner obstructions (on route_04; stopped in its fourth corner check),not reached,not reached,not reached,0,2 router and 2 deck corner markers between two nets after three rounds (own checks),not recorded,not recorded,153.90x246.24,1 h 31 min at 8 threads until stopped (repair sessions 1036 and 131 s; rounds about 18 min each),eco_08.rst
eco_09,ECO with the router's check around new shapes (on route_04),7.6,0.0,5.2,0,0 router and 0 deck corner markers between two nets after four rounds (own checks),not recorded,not recorded,153.90x246.24,"74 min at 8 threads: repair sessions 880 and 106 s, router checks 440, 301, 169, 48 and 29 s",eco_09.rst
signoff_corner_09,sign-off routing and drc groups alone (layout of route_04 with eco_09),not run,not run,not run,0,1 corner-spacing violation (M3); 0 M2.S.6,not recorded,not recorded,153.90x246.24,"finish 10 min, routing group 2237 s, drc 1168 s",eco_09.rst
release_01,release run from an empty build folder (commit 53cc146; stopped in the ECO),10.1 (global route),0.0 (global route),4.3 (global route),0,0 (router); ECO stopped on 1 short,not recorded,137844 (tree),153.90x246.24,"94 min: synthesis 5, floorplan 1, placement 5, tree 10, global route 9, detailed route 44 at 14 threads, ECO 19 until stopped",release_01.rst
release_02,release run from an empty build folder (commit ac69fe7; stopped in the ECO),10.1 (global route),0.0 (global route),4.3 (global route),0,0 (router); ECO stopped on 1 short,not recorded,137844 (tree),153.90x246.24,"104 min: synthesis 5, floorplan 1, placement 6, tree 8, global route 9, detailed route 45 at 14 threads, ECO 29 until stopped",release_02.rst
release_03,release run from an empty build folder (commit 7a1be8b): make signoff SIGNOFF_FLAGS=--record,7.6 (sign-off SS),0.0,5.2 (sign-off FF),0,0 (sign-off routing and drc),18334.4,133245,153.90x246.24,"177 min: synthesis 5, floorplan 1, placement 6, tree 9, global route 10, detailed route 47 at 14 threads, ECO 40, finish 7, sign-off command 52 (views and own checks beside it, 14)",release_03.rst
drc_seeds_01,sign-off drc group alone with seeds 2 and 3 (layout of release_03),not run,not run,not run,not run,0 judged markers in each draw (80 of 400 windows),not recorded,not recorded,153.90x246.24,"692 s and 702 s at 5 cores each, side by side",drc_seeds_01.rst
column_01,column check: 64 slices at 259.20 um with the chip's 5760 north and south nets routed (views of release_03),not run,not run,not run,0 (abutted column at 246.24 um: 20000 in each window),0 (router; abutted column not detail routed),not recorded,not recorded,153.90x16601.76 (column),"656 s (abstract of release_03), 812 s (notched abstract); abutted column 2286 s",column_01.rst
release_04,release run from an empty build folder (commit 2b38901): make signoff SIGNOFF_FLAGS=--record,7.6 (sign-off SS),0.0,5.2 (sign-off FF),0,0 (sign-off routing and drc),18334.4,133245,153.90x246.24,"189 min: synthesis 5, floorplan 1, placement 6, tree 9, global route 10, detailed route 50 at 14 threads, ECO 51, finish 5, sign-off command 52 (views and own checks beside it, 25, of which the column check's routing 13)",release_04.rst
clock_cause_01,release_04's layout built again (commit e336b1c) and read domain by domain: make clock-report; sign-off power and routing groups,not run,not run,not run,0,not run (sign-off routing: 0 violations),not recorded,not recorded,153.90x246.24,"make final 96 min at the release's thread counts; report 2 min; power and routing groups 15 min",clock_cause_01.rst
tree_01,tree stage attempts cts_04 to cts_11 and global routing grt_06 to grt_10 on the cloned clock gates (scratch folders),-2.8 to -7.2 (tree stage after repair),not recorded,not recorded,0,not routed,not recorded,not recorded,153.90x246.24,"about 10 min a tree stage and 12 min a global route at 8 threads, up to three side by side",tree_01.rst
route_05,development run of the rebuilt tree: tree stage (8d7d7f6) and global route (65f1ad4) through detailed routing and finish without the ECO; make clock-tree; sign-off power group,-17.5 (own extraction SS),-37.8,-4.8 (own extraction SS),0,0 (detailed router),not recorded,not recorded,153.90x246.24,"tree 10 min, global route 14, detailed route 29 at 14 threads, finish 5; ECO stopped after 31 min",route_05.rst
tree_02,"tree stage cts_12 with the balance's delay cells hoisted, and global routing grt_11 to grt_14 on its database (scratch folders, 8 threads)","+29.4 (grt_14 after repair, SS estimate)",0.0,"+6.9 (grt_14 after repair, FF estimate)",0,not routed,not recorded,133336 after the tree stage,153.90x246.24,"tree stage about 10 min, global routing 16 to 19 min",tree_02.rst
eco_10,"ECO stage with its clock-sink rule at TT on route_05's routed database (scratch folder, 7 threads)",-11.3 (own extraction SS),-32.3,+5.4 (own extraction SS),0,0 markers between two nets after its corner rounds,not recorded,not recorded,153.90x246.24,58 min,eco_10.rst
release_06,release run from an empty build folder (commit 8334bd5): make signoff SIGNOFF_FLAGS=--record; SIGNOFF FAIL on routing (11 violations left by the ECO's corner rounds),11.6 (sign-off SS),0.0,5.0 (sign-off FF),0,"11 (sign-off routing); drc pass (default draw and seed 2), seed 3: 2 M4.S.2",18009.9,129193,153.90x246.24,"184 min: synthesis 5, floorplan and placement 20, tree 10, global route 16, detailed route 28, ECO 36, finish 6, sign-off command 64",release_06.rst
eco_11,"ECO stage variant on release_06's routed database: from the third corner round both nets of a marker routed again, six rounds (scratch folder, 6 threads; not committed)",not recorded,not recorded,not recorded,0,10 deck and 15 router markers between two nets left,not recorded,not recorded,153.90x246.24,about 70 min beside the sign-off command,release_06.rst
route_06,"development build of commit 1637d98 (release_06's flow) from an empty build folder up to detailed routing (8 threads, detailed routing 14)",not recorded,not recorded,not recorded,0,0 violations left by the detailed router,not recorded,not recorded,153.90x246.24,"77 min: synthesis 5, floorplan and placement 6, tree 16, global route 16, detailed route 34",eco_12.rst
eco_12,"ECO stage of commit ed9f668 (corner repair by neighbourhood) on route_06's routed database (make eco, 8 threads), stopped in its fourth corner round",not recorded,not recorded,not recorded,0,"markers between two nets at the four checks: 23, 1, 25, 34",not recorded,not recorded,153.90x246.24,36 min (stopped),eco_12.rst
eco_13,"ECO of commit 4fa5928 on route_06's routed database: repair (8 threads), routing on the whole block (14), checks and report (8); then the finish and the sign-off command (scratch folder)",11.6 (sign-off SS),0.0,5.1 (sign-off FF),0,"routing and drc pass (sign-off); own tile check 9 markers between two nets; SIGNOFF FAIL on record only (endpoint counts of release 1.1)",18010,not recorded,153.90x246.24,"35 min: repair 9, routing 17, report 9; finish 6; sign-off command 59",eco_13.rst
release_07,release run from an empty build folder (commit 4e19975): make signoff SIGNOFF_FLAGS=--record; SIGNOFF PASS (release 1.2),11.6 (sign-off SS),0.0,5.1 (sign-off FF),0,"0 (sign-off routing); drc pass in the default draw and seeds 2 and 3; own tile check 9 markers between two nets",18009.9,129193,153.90x246.24,"190 min: synthesis 6, floorplan and placement 8, tree 19, global route 17, detailed route 36, ECO 43, finish 4, sign-off command 57",release_07.rst
release_08,"release run from an empty build folder (commit 928b00d): make signoff SIGNOFF_FLAGS=--record; SIGNOFF PASS from the sign-off command, make signoff failed on the own clock-tree check (clk spread at SS 68.47 ps, limit 50)",26.5 (sign-off SS),0.0,5.1 (sign-off FF),0,"0 (sign-off routing); drc pass in the default draw; own tile check 17 markers between two nets",17907.3,128281,153.90x246.24,"300 min: synthesis 10, floorplan and placement 11, tree 30, global route 23, detailed route 63, ECO 66, finish 3, sign-off command 93 (a CI run beside the first three stages, an ECO repair session on a copy beside the sign-off command)",release_08.rst
release_09,"release run from an empty build folder (commit 1f50c9a): make signoff SIGNOFF_FLAGS=--record; every own check passed (clk spread at SS 42.38 ps), SIGNOFF FAIL on electrical (eco_split_914784/A 325.1 ps of slew at SS, limit 320)",26.5 (sign-off SS),0.0,5.1 (sign-off FF),0,"0 (sign-off routing); drc pass in the default draw; own tile check 17 markers between two nets",17907.1,128276,153.90x246.24,"306 min: synthesis 10, floorplan and placement 8, tree 30, global route 23, detailed route 59, ECO 73, finish 10, sign-off command 93 (a CI run, reports, own-checks-bad and an ECO repair session on a copy beside the sign-off command)",release_09.rst
release_10,"release run from an empty build folder (commit 85c5538): make signoff SIGNOFF_FLAGS=--record; SIGNOFF PASS and every own check passed (release 1.3; clk spread at SS 41.52 ps, worst slew at SS 314.2 ps)",26.6 (sign-off SS),0.0,5.1 (sign-off FF),0,0 (sign-off routing); drc pass in the default draw; own tile check 19 markers between two nets,17906.9,128273,153.90x246.24,"297 min: synthesis 11, floorplan and placement 11, tree 32, global route 24, detailed route 62, ECO 60, finish 8, sign-off command 89 (a CI run beside the first stages, make clock-report beside the sign-off command)",release_10.rst
synth_compare_01,"synthesis only, with the configuration crossing's comment reworded",,,,,not routed,,126175,,9 min at 8 threads; 1_2_yosys.v and 1_synth_flat.v equal release_10's to the byte,synth_compare_01.rst
