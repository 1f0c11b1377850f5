run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
tile_place_mac4,2026-12-19,22260e4,mxu_tile,detailed placement,76.1,0.0,4.0,,,2034.6,13363,MAC_COLS=4; ideal clock; decided MAC_COLS=5 (tile_place_mac4.rst)
top_place_mac4,2026-12-19,22260e4,rodna_mxu,detailed placement,-3099.1,-6168.0,30.6,,,63577.6,30484,MAC_COLS=4 tile views; 2 scan endpoints on chain 15 fail (RTL then wired chain 15 through tile 15 on clk); clk paths +125 ps
tile_place_mac5,2026-12-20,6a652a4,mxu_tile,detailed placement,51.4,0.0,2.4,,,2557.4,17099,MAC_COLS=5; ideal clock; 59.4% of a 65.88 um core
tile_cts_mac5,2026-12-20,6a652a4,mxu_tile,clock tree,19.0,0.0,10.0,,,2626.5,17581,LVT tree on M5 estimates; 155 to 166 ps latency and 11 ps skew at SS (builder)
tile_route_mac5,2026-12-20,6a652a4,mxu_tile,final (extracted),48.0,0.0,12.3,0,0,2649.9,17908,M1 to M6; 22.9% of tracks; hold margin 15 ps and routed repair (tile_signoff_1.rst)
tile_signoff_1,2026-12-20,6a652a4,mxu_tile,sign-off,54.4,0.0,11.8,0,0,2649.9,17908,SIGNOFF FAIL on record alone (no row yet); hold at FF; 141 ps insertion at SS
tile_signoff_1_record,2026-12-20,6a652a4,mxu_tile,sign-off,54.4,0.0,11.8,0,0,2649.9,17908,SIGNOFF PASS with --record; runs/signoff.csv written
top_route_1,2026-12-20,4ce937f,rodna_mxu,final (extracted),56.1,0.0,26.2,0,0,81276.7,49436,MAC_COLS=5 tiles; 390.960 x 355.590 um die; ECO stage at FF with 12 ps hold margin; 3 trunk delay buffers; insertion 597.3 ps mean over every register and 68.4 ps window at SS (top_route_1.rst)
top_signoff_1,2026-12-20,ee6805c,rodna_mxu,sign-off,53.3,0.0,-2.2,0,0,81226.6,48780,whole run stopped in drc after 56 min; structure and FF hold failed; fixed in top_route_1 (top_signoff_1.rst)
tile_signoff_2,2026-12-20,6a652a4,mxu_tile,sign-off,54.4,0.0,11.8,0,0,2649.9,17908,make signoff-tile on the GDS streamed again; SIGNOFF PASS with record compared (27 checks)
top_signoff_3,2026-12-20,4ce937f,rodna_mxu,sign-off (--only),57.7,0.0,-2.1,0,0,81234.5,48880,layout; timing; structure and equiv checks; hold at FF -2.1 ps on 2 scan links; levels waits for a tile run on its new GDS; drc not run (top_signoff_1.rst)
top_signoff_4,2026-12-20,4ce937f,rodna_mxu,sign-off (--only slack),58.2,0.0,8.0,0,0,81276.7,49436,parasitics; slack and corners on the rebuilt layout with the 12 ps hold margin at FF; every slack item passes (top_signoff_1.rst)
top_final_check,2026-12-20,6156ea2,rodna_mxu,sign-off (--only all but drc),58.2,0.0,8.0,0,0,81276.7,49436,21 checks pass on the final layout incl. gatesim power ir lvs routing levels; drc and record not run (top_signoff_1.rst)
top_route_2,2026-12-20,ff7dafb,rodna_mxu,final (extracted),34.6,0.0,27.6,,,81308.8,58038,reset synchronizers with two plain flops; ECO hold margin 12 ps; sign-off read opa_data hold -1.0 ps at FF (top_reset_sync.rst)
top_signoff_5,2026-12-20,ff7dafb,rodna_mxu,sign-off (--only all but function),34.6,0.0,-1.0,0,,81308.8,58038,layout of top_route_2; slack failed on 2 opa_data to skid links at FF; drc stopped at 74 of 288 windows when the layout changed (top_reset_sync.rst)
top_route_3,2026-12-20,ff7dafb,rodna_mxu,final (extracted),-1.8,-2.0,34.4,,,82073.4,68067,ECO hold margin 22 ps (not committed): 11578 hold buffers and opa_ready 1.8 ps short at SS; dropped (top_reset_sync.rst)
top_route_4,2026-12-20,35035d8,rodna_mxu,final (extracted),35.5,0.0,28.2,,,81330.1,58309,ECO takes 12 ps off the operand inputs' minimum delay at FF; 1827 hold buffers (top_reset_sync.rst)
top_signoff_6,2026-12-20,35035d8,rodna_mxu,sign-off,33.3,0.0,4.9,0,0,81330.1,58293,whole run on top_route_4: 26 checks pass incl. drc (0 beyond stock in 288 windows); gatesim failed on the bench's power-up; levels stale tile run (top_reset_sync.rst)
tile_signoff_3,2026-12-20,2e556e4,mxu_tile,sign-off,54.4,0.0,11.8,0,0,2649.9,17908,make signoff-tile on the unchanged tile with the new top-level bench around it: 26 checks pass; record failed on bench_load_start_ns 168.4 against 149 recorded (top_reset_sync.rst)
top_signoff_7,2026-12-20,2e556e4,rodna_mxu,sign-off,33.3,0.0,4.9,0,0,81330.1,58293,whole run with --record: 28 checks pass incl. gatesim and drc; levels failed while the tile's run was in progress and power counted no tile (top_reset_sync.rst)
tile_signoff_4,2026-12-20,2e556e4,mxu_tile,sign-off,54.4,0.0,11.8,0,0,2649.9,17908,whole run with --record: SIGNOFF PASS; bench figures and power re-recorded (top_reset_sync.rst)
top_signoff_8,2026-12-20,4d1ed0c,rodna_mxu,sign-off,33.3,0.0,4.9,0,0,81330.1,58293,whole run with --record after tile_signoff_4: SIGNOFF PASS (29 checks) incl. drc (0 beyond stock in 288 windows) gatesim mutants 30/30 16/20 levels; IR 1.08%; 156.5 mW (top_reset_sync.rst)
top_route_old,2026-12-20,f9ef5e4,rodna_mxu,routing,8.4,0.0,19.1,,,,48775,RTL before the reset change with today's flow and tile views: reproduces 35761 placed and 48775 routed cells (9252 buffers at routing against 16406 on the new RTL); comparison only (top_reset_sync.rst)
tile_sp_1,2026-12-20,e3c536a (modified),mxu_tile,sign-off (--only slack),52.3,0.0,13.8,,,2682.3,18208,spares added; product paths of T1a 2.1 ps short of the last margin; flow final +41.9 (spares_closure.rst)
tile_sp_2,2026-12-20,e3c536a (modified),mxu_tile,final (extracted),20.9,0.0,13.5,,,,18201,setup margin 12 in the repair on the global route: 2815 cells resized; rejected (spares_closure.rst)
tile_sp_3,2026-12-20,e3c536a (modified),mxu_tile,final (extracted),106.4,0.0,6.6,,,,18256,routed repair in levelling mode: hold fell and SLVT rose to 10.4%; rejected (spares_closure.rst)
tile_sp_4,2026-12-20,3978002,mxu_tile,sign-off (--only),69.1,0.0,13.3,0,,2683.1,18211,routed repair aims for 60 ps of setup; slack routing structure equiv placement size pass (spares_closure.rst)
top_sp_1,2026-12-20,e3c536a (modified),rodna_mxu,final (extracted),2.8,0.0,25.8,,,81437.7,59220,spares with the old flow; issue to drain track hop at +2.8 ps (spares_closure.rst)
top_sp_2,2026-12-20,3978002 (modified),rodna_mxu,final (extracted),-7.6,-20.4,25.2,,,81445.3,59004,route stage setup margin 45: FF-only ECO put 200 ps of hold buffers on opa_ready (spares_closure.rst)
top_sp_3,2026-12-20,89aca9e (modified),rodna_mxu,final (extracted),-1.7,-1.7,25.2,,,,58568,ECO at SS and FF with 38 ps setup margin; res_data outputs (spares_closure.rst)
top_sp_4,2026-12-20,89aca9e (modified),rodna_mxu,sign-off (--only slack),54.0,0.0,-15.0,,,,59638,final stage SS repair with 38 ps margin after the FF ECO broke FF hold on 18 scan links; 59 min flow (spares_closure.rst)
top_sp_5,2026-12-20,7489b17 (modified),rodna_mxu,sign-off (--only slack),37.3,0.0,-3.8,,,,58680,ECO at SS and FF with 20 ps more on output ports; hold missed on 31 operand inputs (spares_closure.rst)
top_sp_6,2026-12-20,7489b17 (modified),rodna_mxu,sign-off (--only slack),28.3,0.0,-2.6,,,,59423,FF-only ECO on the new tile views; hold missed on 14 operand inputs (spares_closure.rst)
top_sp_7,2026-12-20,67c4b3a,rodna_mxu,sign-off (--only slack),44.5,0.0,5.9,,,,59561,top_sp_5 with a second buffer on each operand data input (top_slack_10); the flow signed off in top_signoff_9 (spares_closure.rst)
tile_signoff_5,2026-12-20,baca210,mxu_tile,sign-off,69.1,0.0,13.3,0,1,2683.1,18211,clean make signoff: 26 checks pass; DRC V0.M1.AUX.3 on one router M1 piece of net _13751_; the top stopped with it (spares_closure.rst)
tile_signoff_6,2026-12-20,8fc0385,mxu_tile,sign-off,69.1,0.0,13.3,0,0,2683.1,18211,clean make signoff with --record: SIGNOFF PASS (27 checks) with the net routed again from M2 up; IR 0.26%; 8.80 mW (spares_closure.rst)
top_signoff_9,2026-12-20,8fc0385,rodna_mxu,sign-off (stopped in drc),44.5,0.0,5.9,0,,,59561,clean make signoff: slack and 18 other checks pass; routing: one M1 spacing fault on net9691 (routed again since); stopped in DRC (57 of 288 windows) and mutants (spares_closure.rst)
top_routing_fix,2026-12-20,3357ab5,rodna_mxu,sign-off (--only routing),,,,,,,,final stage rebuilt with net9691 routed again from M2 up: routing 6 of 6 items pass (spares_closure.rst)
top_slack_11,2026-12-20,049996f,rodna_mxu,sign-off (--only slack/electrical/routing/clocks),45.1,0.0,5.8,,,,59502,ECO stage takes the R3b shift gate's delay buffer out; clock window 88.4 ps by check-clock on the flow's extraction; all four checks pass (release_1_0.rst)
tile_signoff_7,2026-12-20,1b3d853,mxu_tile,sign-off (--release),69.1,0.0,13.3,0,0,2683.1,18211,release bars on the tile of a clean build of 3357ab5 (same tile files): SIGNOFF PASS with 29 checks in 1173 s on 8 cores (release_1_0.rst)
tile_signoff_8,2026-12-20,bb6792f,mxu_tile,sign-off,69.1,0.0,13.3,0,0,2683.1,18211,clean make signoff with --record: SIGNOFF PASS (28 checks); IR 0.26%; mutants 30/30 and 15/20 (release_1_0.rst)
top_signoff_10,2026-12-20,bb6792f,rodna_mxu,sign-off,45.1,0.0,5.8,0,4,7400.7,59502,clean make signoff with --record: 29 checks pass; DRC V0.M1.AUX.3 on four spare AOI21/OAI21 tie nets (fixed in c3781b0); IR 1.09%; 158.4 mW (release_1_0.rst)
tile_release,2026-12-20,bb6792f,mxu_tile,sign-off (--release),69.1,0.0,13.3,0,0,2683.1,18211,release bars on the clean build of bb6792f: SIGNOFF PASS (29 checks) in 2716 s on 5 cores (release_1_0.rst)
top_release,2026-12-20,63fe9e3,rodna_mxu,sign-off (--release),45.1,0.0,5.8,0,0,7400.7,59502,release bars on the working build with the spare tie nets routed again: 29 checks pass with DRC 0 in the 288 windows; levels and record fail for want of the tile's own run in that build (release_1_0.rst)
top_release_clean,2026-12-20,31d30c6,rodna_mxu,sign-off (--release),45.1,0.0,5.8,0,0,7400.7,59502,release bars on the clean build of bb6792f with the final stage rebuilt at 31d30c6 (tie nets routed again): SIGNOFF PASS rodna_mxu: 31 passed; not applicable: frozen; antenna; faults (release_1_0.rst)
tile_signoff_9,2026-12-20,2d0ee90,mxu_tile,sign-off,69.1,0.0,13.3,0,0,2683.1,18211,release 1.0: clean make signoff with --record; SIGNOFF PASS (28 checks); IR 0.26%; mutants 30/30 and 15/20; figures as tile_signoff_8 (release_1_0.rst)
top_signoff_11,2026-12-20,2d0ee90,rodna_mxu,sign-off,45.1,0.0,5.8,0,0,7400.7,59502,release 1.0: clean make signoff with --record; SIGNOFF PASS (30 checks); DRC 0 in 288 windows; IR 1.09%; 158.4 mW; own checks and check-views pass in the same make (release_1_0.rst)
top_drc_seed2,2026-12-20,2d0ee90,rodna_mxu,sign-off (--only drc --seed 2),,,,,0,,,second DRC draw on the release layout: 0 markers beyond 111965 stock ones in 288 windows (release_1_0.rst)
top_drc_seed3,2026-12-20,2d0ee90,rodna_mxu,sign-off (--only drc --seed 3),,,,,0,,,third DRC draw on the release layout: 0 markers beyond 113279 stock ones in 288 windows (release_1_0.rst)
top_drc_seed4,2026-12-21,2d0ee90,rodna_mxu,sign-off (--only drc --seed 4),,,,,0,,,fourth DRC draw on the release layout: 0 markers beyond 114387 stock ones in 288 windows (release_1_0.rst)
top_drc_seed5,2026-12-21,2d0ee90,rodna_mxu,sign-off (--only drc --seed 5),,,,,0,,,fifth DRC draw on the release layout: 0 markers beyond 113450 stock ones in 288 windows; five draws judged 714 of 1440 places (release_1_0.rst)
top_trial_exp1,2026-12-21,a9ba6a1+,rodna_mxu,ECO (final stopped),96.1,0.0,12.0,,,5547,35617,release netlist; no buffering in global placement and no cures against switching neighbours in every stage; final stage stopped on a reroute entry of the old layout (top_repeaters.rst)
top_trial_exp2,2026-12-21,a9ba6a1+,rodna_mxu,final,94.6,0.0,26.7,,,5949,41225,as exp1 with the cures kept up to the clock stage; clock stage missed setup by 139 ps on res_ready to the FIFO head gate; 11634 repeaters (top_repeaters.rst)
top_trial_exp3,2026-12-21,a9ba6a1+,rodna_mxu,final,83.7,0.0,27.6,,,6087,42704,buffering in global placement kept; cures off from routing; constraints read again on wires; 15250 repeaters (top_repeaters.rst)
top_trial_exp4,2026-12-21,a9ba6a1+,rodna_mxu,final,79.4,0.0,28.2,,,5325,32962,exp1 with constraints read again and the planned operand delay cells; 5770 repeaters and 4804 hold buffers (top_repeaters.rst)
top_slack_12,2026-12-21,a9ba6a1+,rodna_mxu,sign-off (--only slack electrical),78.9,0.0,-0.4,,,,32962,exp4 layout: one scan link into the R3b shift registers misses hold at FF by 0.4 fs; ECO margin 18 ps tried next (top_repeaters.rst)
top_slack_13,2026-12-21,f2852ce+,rodna_mxu,sign-off (--only slack electrical),77.2,0.0,4.7,,,,32442,working build with ECO margin 12 ps and 30 spare groups; scan link into the request synchronizer +4.7 ps at FF; listed in hold_fix.txt
top_slack_14,2026-12-21,a79c9f7,rodna_mxu,sign-off (--only slack electrical),77.2,0.0,9.8,,,,32427,layout of release 1.1 candidate (working build): slack and electrical pass
top_nodrc_14,2026-12-21,a79c9f7,rodna_mxu,sign-off (all but drc and the bench),77.2,0.0,9.8,0,,5118.2,32427,clocks failed: a spare flop at a scan port 61.8 ps from the mean at SS (at most 50.9); levels failed (no tile run of that build had judged the undated tile GDS); IR 0.91%; wire 1004000 um (top_repeaters.rst)
top_slack_15,2026-12-21,391d37a,rodna_mxu,sign-off (--only slack electrical clocks),105.2,0.0,9.6,,,,32326,spare flops on the array registers' clock: worst port register 39.4 ps from the mean; passes (top_repeaters.rst)
tile_signoff_10,2026-12-21,f5f1024,mxu_tile,sign-off,69.1,0.0,13.3,0,0,2683.1,18211,release 1.1: clean make signoff with --record; SIGNOFF PASS (28 checks); same layout as release 1.0; GDS written without dates (top_repeaters.rst)
top_signoff_12,2026-12-21,f5f1024,rodna_mxu,sign-off,105.2,0.0,9.6,0,0,5112.8,32326,release 1.1: clean make signoff with --record; SIGNOFF PASS (30 checks); DRC 0 beyond 116435 stock markers in 288 windows; IR 1.09%; 155.09 mW; own checks and check-views pass in the same make (top_repeaters.rst)
tile_release_r11,2026-12-21,f5f1024,mxu_tile,sign-off (--release),69.1,0.0,13.3,0,0,2683.1,18211,release bars on the clean build of f5f1024: SIGNOFF PASS (29 checks) (top_repeaters.rst)
top11_drc_seed2,2026-12-21,f5f1024,rodna_mxu,sign-off (--only drc --seed 2),,,,,0,,,second DRC draw on the release 1.1 layout (working build; DEF equal to the clean run's): 0 markers beyond 114823 stock ones in 288 windows; with the default draw 420 of 1440 places (top_repeaters.rst)
top_release_r11,2026-12-21,f5f1024,rodna_mxu,sign-off (--release),105.2,0.0,9.6,0,0,5112.8,32326,release bars on the clean build of f5f1024: SIGNOFF PASS (31 checks; record compared); DRC default draw again 0 beyond stock; 78 min on ten cores (top_repeaters.rst)
top11_drc_seed3,2026-12-21,f5f1024,rodna_mxu,sign-off (--only drc --seed 3),,,,,0,,,third DRC draw on the release 1.1 layout (build of the committed files on a new machine; GDS equal to the manifest's): 0 markers beyond 115159 stock ones in 288 windows; 57 min on five cores (top_repeaters.rst)
top11_drc_seed4,2026-12-21,f5f1024,rodna_mxu,sign-off (--only drc --seed 4),,,,,0,,,fourth DRC draw on the release 1.1 layout (same build): 0 markers beyond 116607 stock ones in 288 windows; 57 min on five cores (top_repeaters.rst)
top11_drc_seed5,2026-12-21,f5f1024,rodna_mxu,sign-off (--only drc --seed 5),,,,,0,,,fifth DRC draw on the release 1.1 layout (same build): 0 markers beyond 116340 stock ones in 288 windows; with the default draw and seeds 2 to 4, 704 of 1440 places (top_repeaters.rst)
top11_drc_seed6,2026-12-21,f5f1024,rodna_mxu,sign-off (--only drc --seed 6),,,,,0,,,sixth DRC draw on the release 1.1 layout (same build as seed 3): 0 markers beyond 115074 stock ones in 288 windows; 58 min on five cores (top_repeaters.rst)
top11_drc_seed7,2026-12-21,f5f1024,rodna_mxu,sign-off (--only drc --seed 7),,,,,0,,,seventh DRC draw on the release 1.1 layout (same build): 0 markers beyond 116936 stock ones in 288 windows; 59 min on five cores (top_repeaters.rst)
top11_drc_seed8,2026-12-21,f5f1024,rodna_mxu,sign-off (--only drc --seed 8),,,,,0,,,eighth DRC draw on the release 1.1 layout (same build): 0 markers beyond 116025 stock ones in 288 windows; the default draw and seeds 2 to 8 together judged 897 of 1440 places (top_repeaters.rst)
tile_signoff_11,2026-12-21,b695754,mxu_tile,sign-off,69.1,0.0,13.3,0,0,2683.1,18211,release 1.1 again on a new machine: clean make signoff with --record in a clone with build/ empty and no lock folder beside it; SIGNOFF PASS (27 checks; lock not applicable there and passed in the main checkout); the figures it wrote equal runs/signoff.csv byte for byte (top_repeaters.rst)
top_signoff_13,2026-12-21,b695754,rodna_mxu,sign-off,105.2,0.0,9.6,0,0,5112.8,32326,release 1.1 again on a new machine (same make as tile_signoff_11): SIGNOFF PASS (29 checks; lock not applicable); DRC 0 beyond 116435 stock markers in 288 windows; GDS and every view equal to release 1.1's; own checks and check-views pass; 1 h 2 min 52 s for the whole make (top_repeaters.rst)
tile_release_r11b,2026-12-21,b695754,mxu_tile,sign-off (--release),69.1,0.0,13.3,0,0,2683.1,18211,release bars in the clean build of tile_signoff_11 on the new machine (lock folder linked beside the clone): SIGNOFF PASS (29 checks; lock and record passed); 24 min 40 s on four cores (top_repeaters.rst)
top_release_r11b,2026-12-21,b695754,rodna_mxu,sign-off (--release),105.2,0.0,9.6,0,0,5112.8,32326,release bars in the same build as top_signoff_13: SIGNOFF PASS (31 checks; lock and record passed, 19 figures compared); DRC 0 beyond the stock rules in the default draw; 39 min 37 s on ten cores beside the tile's (top_repeaters.rst)
top11_crosstalk,2026-12-21,389cc4e,rodna_mxu,make check-crosstalk,-71.8,,-8.8,,,,,release 1.1 layout (tile_signoff_11 and top_signoff_13) with the coupling model: tile -5.7/-5.1 ps, top -71.8/-8.8 ps, flat -60.7/-3.7 ps (setup SS/hold FF); check-crosstalk-fail seen failing on a 700 ps clock and a missing session (top_crosstalk.rst)
top_xt1,2026-12-21,e36438f,rodna_mxu,final (trial),91.6,0.0,2.8,,,,,coupling model at every layout step; check-crosstalk tile +14.2/+14.5 top +91.6/+2.8 flat +7.7/+4.7 ps (top_crosstalk.rst)
top_xt2,2026-12-21,e36438f,rodna_mxu,final (trial),-7.2,,6.5,,,,,xt1 with glitch-sensitive nets at double spacing at both levels; res_ready to the output FIFO's head gate enable -7.2 ps with coupling, flat -8.3 ps (top_crosstalk.rst)
top_xt4,2026-12-21,e36438f,rodna_mxu,sign-off (--only slack,electrical),31.4,0.0,12.4,,,,,xt2 with ECO aiming 25 ps and rounds kept for any gain: same -7.2 ps path with coupling; sign-off +31.4/+12.4 ps top and +72.0/+15.0 ps tile (top_crosstalk.rst)
top_xt6,2026-12-21,e36438f,rodna_mxu,clock (trial; stopped),-300.5,,,,,,,xt4 with clock gates timed 240 ps early in placement: the same path -300.5 ps at the clock stage (top_crosstalk.rst)
top_xt7,2026-12-21,e36438f,rodna_mxu,sign-off (--only slack,electrical),115.2,0.0,4.6,,,,,xt1 flow with final-stage hold padding on OpenROAD's extraction and double spacing at the top only: sign-off hold +4.6 ps and 31 scan enable pins over the slew limit (340 ps) (top_crosstalk.rst)
tile_signoff_12,2026-12-21,c35ec94,mxu_tile,sign-off,,,,,6,,,clean make signoff of c35ec94: SIGNOFF FAIL drc (V0.M1.AUX.3 at six places on the router's M1 pieces; five on spare tie nets); the top did not run (top_crosstalk.rst)
tile13c_drc,2026-12-21,d7b9f8e,mxu_tile,sign-off (--only drc),,,,,0,,,working build after the tile's spare tie nets and _04310_ were routed again: PASS drc (top_crosstalk.rst)
top13b_slack,2026-12-21,d7b9f8e,rodna_mxu,sign-off (--only slack,electrical),55.1,0.0,12.2,,,,,working build of the layout that the clean run of d06d614 rebuilt; check-crosstalk top +25.9/+8.4 flat +10.1/+6.9 tile +14.2/+14.5 ps (top_crosstalk.rst)
tile_signoff_13,2026-12-21,d06d614,mxu_tile,sign-off,54.6,0.0,15.3,0,0,2736.2,18820,clean make signoff of d06d614: SIGNOFF PASS mxu_tile (28 checks) (top_crosstalk.rst)
top_signoff_14,2026-12-21,d06d614,rodna_mxu,sign-off,,,,,2,,,same make: SIGNOFF FAIL rodna_mxu (29 passed; drc: V0.M1.AUX.3 on nets _06711_ and _21769_); 54 min 26 s for the whole make (top_crosstalk.rst)
tile_signoff_14,2026-12-21,f2cd67c,mxu_tile,sign-off,54.6,0.0,15.3,0,0,2736.2,18820,release 1.2: clean make -j2 signoff with --record in a clone of f2cd67c with build/ empty: SIGNOFF PASS mxu_tile (28 checks); IR 0.31%; DRC 0 beyond 14124 stock markers; mutants 100% and control 15 of 20 (top_crosstalk.rst)
top_signoff_15,2026-12-21,f2cd67c,rodna_mxu,sign-off,55.1,0.0,12.2,0,0,5477.8,36035,release 1.2 (same make as tile_signoff_14): SIGNOFF PASS rodna_mxu (30 checks); DRC 0 beyond 110482 stock markers in the default draw; own checks and check-views pass (flat +38.3/+5.8 ps; clock 592.4 ps mean and 47.0 ps window; SLVT 5.2%; idle 0.48%); GDS of both levels equal the working build's; 1 h 2 min 14 s for the whole make (top_crosstalk.rst)
tile_release_r12,2026-12-21,f2cd67c,mxu_tile,sign-off (--release),54.6,0.0,15.3,0,0,2736.2,18820,release bars in the clean build of tile_signoff_14 (lock folder linked beside the clone): SIGNOFF PASS (29 checks; lock and record passed); 49 min 16 s on two cores beside other runs (top_crosstalk.rst)
top12_drc_seed2,2026-12-21,a7f4a2f,rodna_mxu,sign-off (--only drc --seed 2),,,,,0,,,second DRC draw on the release 1.2 layout (working build; GDS equal to the clean run's): 0 markers beyond 110362 stock ones in 288 windows; 77 min on four cores beside other runs (top_crosstalk.rst)
top12_crosstalk,2026-12-21,f2cd67c,rodna_mxu,make check-crosstalk,25.9,,8.4,,,,,release 1.2 layouts in the clean build of top_signoff_15: no endpoint under 0 ps with coupling (tile +14.2/+14.5 top +25.9/+8.4 flat +10.1/+6.9 ps); FAIL on 257 tile clock nets not at double spacing and 8 top clock nets over the glitch bound (0.254 to 0.309) (top_crosstalk.rst)
top_release_r12,2026-12-21,f2cd67c,rodna_mxu,sign-off (--release),55.1,0.0,12.2,0,0,5477.8,36035,release bars in the same build as top_signoff_15: SIGNOFF PASS (31 checks; lock and record passed, 19 figures compared); DRC 0 beyond 110482 stock markers in the default draw; 36 min 13 s on eight cores (top_crosstalk.rst)
top12_drc_seed3b,2026-12-21,a7f4a2f,rodna_mxu,sign-off (--only drc --seed 3),,,,,0,,,third DRC draw on the release 1.2 layout (working build; GDS equal to the clean run's): 0 markers beyond 110567 stock ones in 288 windows; with the default draw and seed 2, 549 of 1440 places; 32 min on six cores; a first run on two cores was stopped at 127 windows (top_crosstalk.rst)
top_fn1,2026-12-22,7643526,rodna_mxu,sign-off (--only lock design bench),,,,,,,,MAC_COLS=4 and the first power-up mend on RTL: bench 15 of 15 passed; 72-cycle pass; stall 1 (array_powerup.rst)
top_clock_13a,2026-12-22,7643526,rodna_mxu,clock tree,-148.3,-470.8,15.0,,,,26150,first mend with the copy's enable masked by the new synchronizers (uncommitted): -412.5 ps before repair on u_apb_domain_reset_sync.reset_n to the root gate's enable (skew -422.4 ps); mask dropped before bb26a9d (array_powerup.rst)
top_slack_1,2026-12-22,f75acb0,rodna_mxu,sign-off (--only slack electrical crossings clocks),65.4,,11.6,,,,30176,crossings FAIL: u_apb_reset_sync.caught_n to u_apb_pin_reset_sync unlisted; slack and electrical pass (array_powerup.rst)
tile_slack_2,2026-12-22,f75acb0,mxu_tile,sign-off (--only slack electrical crossings clocks),59.7,,15.0,,,,14756,all four pass (array_powerup.rst)
top_slack_2,2026-12-22,d3a393c,rodna_mxu,sign-off (--only crossings exceptions sdc constrained slack),65.4,,11.6,,,,30176,all pass with the catch flop's crossing listed (array_powerup.rst)
tile_signoff_15,2026-12-22,53ed58a,mxu_tile,sign-off (make signoff; clean),59.7,0.0,15.0,,0,2167.0,14756,first clean run of release 1.3: SIGNOFF PASS (28 checks); DRC 0 beyond 10654 stock markers (array_powerup.rst)
top_signoff_16,2026-12-22,53ed58a,rodna_mxu,sign-off (make signoff; clean),65.4,0.0,11.6,,1,4584.9,30176,SIGNOFF FAIL on DRC alone: one V0.M1.AUX.3 at (324.04 49.55) on a short M1 piece of _05386_; net routed again (431e967) (array_powerup.rst)
tile_signoff_16,2026-12-22,431e967,mxu_tile,sign-off (make signoff; clean),59.7,0.0,15.0,,0,2167.0,14756,SIGNOFF PASS (28 checks); check-floorplan then FAIL: 192 spare cells = 1.30% of 14756 (target 0.8 to 1.3%); spares 12 groups in a 4 by 3 grid (56f3ea4) (array_powerup.rst)
top_signoff_17,2026-12-22,431e967,rodna_mxu,sign-off (make signoff; clean),65.4,0.0,11.6,,0,4584.9,30176,SIGNOFF PASS (30 checks); DRC 0 beyond 93090 stock markers; make checks stopped at the tile's spare share (array_powerup.rst)
tile_signoff_17,2026-12-22,1db0731,mxu_tile,sign-off (make signoff; clean),54.9,0.0,15.2,,1,2159.0,14681,SIGNOFF FAIL on DRC alone: one V0.M1.AUX.3 at (51.38 50.35) on a short M1 piece of _11485_; net routed again (fcf79ca); the top did not run (array_powerup.rst)
top_slack_3,2026-12-22,fcf79ca,rodna_mxu,sign-off (--only slack electrical),52.4,,12.5,,,,,top laid out again on the tile's new views: both pass (array_powerup.rst)
tile_signoff_18,2026-12-22,c412ce0,mxu_tile,sign-off (make signoff; clean),54.9,0.0,15.2,,0,2159.0,14681,release 1.3: SIGNOFF PASS (28 checks); DRC 0 beyond 10706 stock markers in 36 of 49 windows; IR 0.29%; control mutants 15/20 (array_powerup.rst)
top_signoff_18,2026-12-22,c412ce0,rodna_mxu,sign-off (make signoff; clean),52.4,0.0,12.5,0,0,4539.5,29197,release 1.3: SIGNOFF PASS (30 checks); DRC 0 beyond 92866 stock markers in 224 of 1120 windows; every own check and check-views passed; 33 min 26 s for the whole make (array_powerup.rst)
top_mac5_bench,2026-12-22,aa28b73,rodna_mxu,sign-off (--only design bench),,,,,,,,the regenerated vectors on the RTL with MAC_COLS set back to 5 in a copy: bench FAIL in every run at pass 0 row 0 (array_powerup.rst)
top13_crosstalk,2026-12-22,c412ce0,rodna_mxu,make check-crosstalk,10.1,,8.2,,,,,release 1.3 layouts in the clean build of top_signoff_18: FAIL 180 misses: flat setup SS func -0.5 ps at u_out_fifo.u_rows.count[1]; 178 tile leaf clock nets not at double spacing; 1 top clock net at 0.251 (array_powerup.rst)
tile_release_r13,2026-12-22,c412ce0,mxu_tile,sign-off (--release),54.9,0.0,15.2,,0,2159.0,14681,release bars in the same build as tile_signoff_18: SIGNOFF PASS (29 checks; record 18 figures compared); 15 min on four cores (array_powerup.rst)
top_release_r13,2026-12-22,c412ce0,rodna_mxu,sign-off (--release),52.4,0.0,12.5,0,0,4539.5,29197,release bars in the same build as top_signoff_18: SIGNOFF PASS (31 checks; record 19 figures compared); DRC 0 beyond 92866 stock markers; 30 min on eight cores (array_powerup.rst)
top13_spare_drc,2026-12-22,c412ce0,rodna_mxu,make check-spare-drc,,,,,0,,,working build (GDS equal to the clean run's): PASS no V0.M1.AUX.3 in 30 spare groups; 4 min on four cores (array_powerup.rst)
top13_drc_seed2,2026-12-22,c412ce0,rodna_mxu,sign-off (--only drc --seed 2),,,,,0,,,second DRC draw on the release 1.3 layout (working build; GDS equal to the clean run's): 0 markers beyond 92325 stock ones in 224 windows; 28 min on six cores (array_powerup.rst)
top13_drc_seed3,2026-12-22,c412ce0,rodna_mxu,sign-off (--only drc --seed 3),,,,,0,,,third DRC draw on the release 1.3 layout: 0 markers beyond 94098 stock ones in 224 windows; with the default draw and seed 2, 417 of the 1120 windows' places; 28 min on six cores (array_powerup.rst)
top_w1c_slack_1,2026-12-22,211dd2a,rodna_mxu,sign-off (--only slack electrical),67.4,0.0,12.8,,,4608.9,29597,first layout on the mended RTL (working build): slack and electrical pass (sat_clear_reset.rst)
top_w1c_full_1,2026-12-22,211dd2a,rodna_mxu,sign-off (whole),67.4,0.0,12.8,0,1,4608.9,29597,same layout: FAIL drc (one V0.M1.AUX.3 on _18269_ at (23.08 214.78)); levels (no tile run in that build) and record (old record) fail as expected; mutants 15/20 control (sat_clear_reset.rst)
top_w1c_drc_2,2026-12-22,7289011,rodna_mxu,sign-off (--only drc slack electrical),67.4,0.0,12.8,,0,4608.9,29597,_18269_ routed again from M2 up: drc 0 beyond the stock rules; slack and electrical pass (sat_clear_reset.rst)
tile_signoff_19,2026-12-22,d879150,mxu_tile,sign-off (clean make signoff),54.9,0.0,15.2,,0,2159.0,14681,first clean run of release 1.4: SIGNOFF PASS (28 checks); GDS equal to release 1.3's (sat_clear_reset.rst)
top_signoff_19,2026-12-22,d879150,rodna_mxu,sign-off (clean make signoff),67.4,0.0,12.8,0,0,4608.9,29597,FAIL on rebuilt alone (committed views were release 1.3's); every other check passed; make checks and check-views run by hand in that build passed (sat_clear_reset.rst)
tile_signoff_20,2026-12-22,c791681,mxu_tile,sign-off (clean make signoff),54.9,0.0,15.2,,0,2159.0,14681,release 1.4 clean run: SIGNOFF PASS (28 checks) (sat_clear_reset.rst)
top_signoff_20,2026-12-22,c791681,rodna_mxu,sign-off (clean make signoff),67.4,0.0,12.8,0,0,4608.9,29597,release 1.4 clean run: SIGNOFF PASS (30 checks); every own check and check-views pass; DRC 0 beyond the stock rules in 224 windows; 29 min 25 s for the whole make (sat_clear_reset.rst)
top14_crosstalk,2026-12-22,d879150,rodna_mxu,make check-crosstalk,13.9,,5.5,,,,,build of top_signoff_19 (layouts equal to top_signoff_20): FAIL on glitch estimates alone (3 top clock nets 0.251-0.277; synchronizer input _08889_ 0.265; 178 tile leaf clock nets at default spacing); no endpoint under 0 ps with coupling; 5 min 23 s on three cores (sat_clear_reset.rst)
tile_release_r14,2026-12-22,c791681,mxu_tile,sign-off (--release),54.9,0.0,15.2,,0,2159.0,14681,release bars in the same build as tile_signoff_20: SIGNOFF PASS (29 checks; record 18 figures compared); 12 min on four cores (sat_clear_reset.rst)
top_release_r14,2026-12-22,c791681,rodna_mxu,sign-off (--release),67.4,0.0,12.8,0,0,4608.9,29597,release bars in the same build as top_signoff_20: SIGNOFF PASS (31 checks; record 19 figures compared); DRC 0 beyond 91988 stock markers; 21 min on ten cores (sat_clear_reset.rst)
