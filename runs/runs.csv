run,description,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
top_place_blockages,top stand-in netlist; hard blockages between SRAM pairs,detailed placement failed (DPL-0033),,,,,,
top_place_1,top RTL; platform adder map; tile abstract at planned budgets,placement,-243.8,-117833,-11.3,,,
top_place_2,adder map empty; setup repair after detailed placement,placement,0.4,0,-10.9,,,3107.0
top_cts_1,clock tree on top_place_2; SRAM clocks on tree leaves,clock tree,-236.3,-604.4,-4.8,,,
top_place_3,slice registers; tile abstract with 200 ps insertion,placement,50.7,0,,,,3038.5
top_cts_2,clock tree on top_place_3; SRAM clocks on tree leaves,clock tree,-0.1,-0.1,-72.6,,,
top_cts_3,SRAM clock buffers; SI multicycle in the flow SDC,clock tree,0.6,0,-43.7,,,3363.8
tile_trial_d3,tile synthesis at Karatsuba depth 3,synthesis,,,,,,3631.7
tile_trial_d4,tile synthesis at Karatsuba depth 4,synthesis,,,,,,3435.1
tile_trial_d5,tile synthesis at Karatsuba depth 5,synthesis,,,,,,3177.3
tile_trial_d6,tile synthesis at Karatsuba depth 6,synthesis,,,,,,3073.9
tile_probe,tile depth 4; no slice placement; crossing bounds to pins lost in the scan swap,placement,-1541.0,-120464,,,,3586
tile_run1,tile depth 4; slice registers; crossing bounds from clock to clock,clock tree,-117.7,-36482,8.6,,,3699
tile_run2,tile depth 4; SDFH sizing allowed on FIRM slice registers,detailed placement failed (DPL-0033),,,,,,
tile_run3,tile depth 6; slice registers released to PLACED after global placement,clock tree,-120.4,-33320,0.8,,,3375
tile_run4,tile depth 6; FIRM slice registers with room for the widest drive,clock tree,-100.1,-29698,-0.9,,,3371
tile_center,tile_run4 with the command pins in the middle of the north edge,clock tree,-81.8,-14184,-0.8,,,3376
tile_run5,tile depth 6; outline for 54%; result_valid sliced,GDS,-121.7,-41685,-5.0,0,0,3398
top_grt_1,global route of top_cts_3; two congestion iterations,global route,,,,61149,,
top_grt_2,rows beside and between the tiles removed,global route,,,,42308,,
top_grt_3,per-layer routing adjustments,global route,,,,14087,,
tile_run6,"tile depth 6; command, busy and reset budgets 550 ps and result 800 ps",global route,-5.3,-5.3,,0,,
tile_run6,tile depth 6; port budgets 550/800/2770 ps; ring_rst_n bound 3500 ps,GDS,-11.4,-32.7,-4.1,0,0,3357
top_place_4,abstract written from tile_run5's final database,placement,76.3,0,-25.3,,,3089.3
top_cts_4,clock tree on top_place_4; SRAM clock buffers fed from the nearest tree net,clock tree,0.8,0,-50.5,,,
top_cts_5,SRAM clock buffers fed from the tree net chosen by arrival,clock tree,0.9,0,7.8,,,3489.5
top_grt_4,global route of top_cts_5; M6 straps at 10.8 um; two congestion iterations,global route,,,,9878,,
tile_run7,tile depth 6; port hold buffers; 10 ps setup and hold margin; 264 rows,GDS,-14.2,-60.4,-1.2,0,0,3372
tile_eco1,ECO on tile_run7: two select nets split; 3 cells to SLVT and 105 port buffers to RVT; only the split nets rerouted,detailed route failed (DRT-1231),,,,,,
tile_eco2,as tile_eco1; every signal and clock wire routed again along the kept guides,GDS,10.7,0,0.4,,0,3373
tile_signoff_1,full sign-off of tile_eco2; crossings not listed and stale pending rows,sign-off failed (crossings; pending rows; record),11.2,,0.9,,0,3345.9
tile_signoff_2,full sign-off of tile_eco2 with the crossings listed,SIGNOFF PASS,11.2,,0.9,,0,3345.9
top_grt_5,"global route of top run 8's placement, 18 um corridors, two congestion iterations",global route,,,,2930,,
top_grt_6,"as top_grt_5 with thirty congestion iterations, clean after three",global route,,,,0,,
top_place_8,"18 um spine corridors; views of tile_run7; out_ready off the gate enables",placement,2.1,0,,,,3934
top_cts_6,"clock tree of top_place_8; every SRAM clock on one macro-tree leaf",clock tree,0.2,0,-26.0,,,
top_cts_7,"SRAM clocks may hang on register-tree nets; tile views without driving cells",clock tree,0.6,0,-35.8,,,4058
top_run8,"top_cts_7 routed; final report on extracted parasitics; views of tile_eco2",GDS,-38.0,-574.1,-8.5,0,0,4325
top_signoff_8,"full sign-off of top_run8",sign-off fail,-20.1,-97.2,-22.7,0,0,4069
top_ir_8,"--only ir on top_run8 with ten bump columns a rail, tiles' power not yet counted",sign-off ir pass (1.63%),,,,,,
flat_run8,"flat timing of top_run8 with tile_eco2, four sessions",flat timing,-18.9,-104.9,-27.0,,,
top_eco1,"ECO on top_run8: repair_timing setup then hold",crashed (signal 11 in repair_timing),,,,,,
top_eco2,"as top_eco1 without buffer removal",detailed route refused its options (DRT-0509),,,,,,
top_eco3,"repair_design first; layer options dropped",detailed placement failed (DPL-0033),5.3,,10.0,,,
top_eco4,"resized cells free to move",stopped in detailed route,,,,,,
top_cts_exp1,"clock tree of top_place_8 with -balance_levels; views of tile_eco2",clock tree,0.6,0,-35.8,,,
top_signoff_8b,"full sign-off of top_run8 with crossings, ten bump columns and the tile's report found",sign-off fail (ir),-20.1,-97.2,-22.7,0,0,4069
top_ir_pads,"--only ir on top_run8, each bump three points along its strap",sign-off ir fail (2.10%),,,,,,
top_ir_8c,"--only ir on top_run8 under the 2.5% share of the lock, tiles' power counted",sign-off ir pass (2.19% VDD),,,,,,
top_cts_exp2,"clock step (cts_balance.tcl) on top_place_8 with the run 9 clock tree arguments; views of tile_eco2",clock tree,8.9,0,-40.1,,,
top_eco5,"ECO on top_run8: flow SDC re-read; guides of unchanged nets cleared",stopped in detailed route,,,,,,
top_eco6,"as top_eco5, unchanged nets held as special wiring",stopped in detailed route,,,,,,
top_eco7,"as top_eco6, router in single steps",stopped in detailed route,,,,,,
top_eco8,"as top_eco7, nets over changed cells released",stopped in detailed route (1715 violations),,,10.0,,,
top_eco9,"router steps of top_eco8 on the placement of top_eco6",stopped in detailed route,,,,,,
top_run9a,"top_run8 RTL with the new parasitics, margins and select tree",stopped in global placement,,,,,,
tile_run8,"tile rebuilt from the committed flow; result budget 720 ps",GDS,-9.7,-93.1,-0.8,0,0,3368.6
tile_eco3,"ECO stage on tile_run8: two select nets split, Vt swaps, full re-route",GDS,8.3,0,,,0,3369.9
tile_rb_timing,"--only slack,clocks,electrical on tile_eco3 before its Vt step",sign-off slack fail,-4.1,-5.9,0.9,,,
tile_eco3_vt,"Vt step on tile_eco3: one cell to SLVT on the cmd_op path",GDS,5.8,0,2.5,,0,
top_run9,"witness skid removed; fitted wire RC; select tree; clock step; views of tile_eco2 to the tree, tile_eco3 after",global route,-2.7,-2.7,10.0,0,,
tile_signoff_3,"full sign-off of tile_eco3 after its Vt step; port entries still at 800 ps",sign-off fail (sdc),7.7,,0.9,,0,3342.8
tile_signoff_4,"as tile_signoff_3 with the result and scan_out port entries at 720 ps",SIGNOFF PASS,7.7,,0.9,,0,3342.8
top_run9_route,"top_run9 routed and finished; views of tile_eco3",GDS,0.6,0,,0,0,4059
top_signoff_9,"full sign-off of top_run9 with tile_eco3",sign-off fail (macros; slack clocks electrical open),17.3,,-71.2,0,0,4059
flat_run9,"flat timing of top_run9 with tile_eco3, four sessions",flat timing,9.9,0,-76.2,,,
handoff_run9,"make handoff and handoff-check on top_run9 with tile_eco3",hand-off views,,,,,,
top_cts_r9a,"clock step with a 60 um bound on every move, on top run 9's placement",clock tree,5.4,0,10.0,,,
top_cts_r9b,"as top_cts_r9a, slow pins tapped from the net ahead of their leaf",clock tree,2.4,0,10.0,,,
top_cts_r9c,"as top_cts_r9b, late groups through a buffer at the feeding net's driver",clock tree,1.6,0,10.0,,,
top_cts_r9d,"as top_cts_r9c, free registers in 20 um groups",clock tree,5.2,0,10.0,,,
top_cts_r9d_grt,"top_cts_r9d through global route",global route,0.5,0,10.1,0,,
top_cts_r9e,"as top_cts_r9d, SRAM clocks hooked up before balancing",clock tree,0.1,0,10.0,,,
top_cts_r10a,"top_cts_r9e on top run 10's placement",clock tree,0.1,0,10.0,,,
top_cts_r10x,"any free-running net a candidate, one sized buffer, on top run 10's placement",clock tree,0.7,0,10.0,,,
top_cts_r10b,"buffer chains of one stage per 50 um, 160 um reach, on top run 10's placement; taken into top run 10",clock tree,0.7,0,10.0,,,
top_eco10,"ECO on top_run9 with tile_eco3: kit recipe, hold only, stock router",stopped in detailed route,17.7,,5.1,,,
top_eco11,"as top_eco10, router run in a window of the die",stopped in detailed route (145 violations),17.7,,5.1,,,
top_run10_route,"top run 10 routed and finished on tile_eco3 views; clock step of 87e5996",GDS,15.8,0,,0,0,3994.5
top_signoff_10_base,"sign-off of top run 10's routed database, stopped before its drc ended",sign-off fail (hold at SRAM 6 and 7 inputs),,,-17.7,0,,
top_run10_vt,"Vt stage on top run 10: 133 hold-path cells slower, 5 SRAM clock buffers faster",Vt stage,15.9,0,2.7,0,0,
tile_signoff_5,"make signoff at 1a732a8: tile_eco3",SIGNOFF PASS,7.7,,0.9,,0,3342.8
top_signoff_10_make,"make signoff at 1a732a8: top run 10 Vt result, beside the tile's run",sign-off fail (levels and record only),2.2,,2.7,0,0,
top_signoff_10,"top run 10 Vt result, run again alone after tile_signoff_5 with --record",see runs/release_1.0.rst,2.2,,2.7,0,0,
flat_run10,"flat timing of top run 10's Vt result with tile_eco3, four sessions",flat timing fail (hold inside u_tile4 at FF),19.0,0,-1.0,,,
handoff_run10,"make handoff and handoff-check on top run 10's Vt result with tile_eco3",hand-off views,,,,,,
tile_hold_m6,"tile hold stage at 6 ps of margin on tile_eco3",hold stage (no swap),5.8,0,2.5,,,
tile_hold_m18p,"tile hold stage at 18 ps, registers on port paths and their clock nets kept",hold stage (views changed),5.0,0,2.4,,,
tile_hold,"tile hold stage at 18 ps (committed, 3fed1b6): 983 cells to a slower Vt",hold stage,5.0,0,2.4,,,3342.8
flat_vt_test,"flat timing at SS and FF in func of top run 10 with the tile hold stage and the Vt stage of 9318584",flat timing pass,19.6,0,2.3,,,
top_run11,"top rebuilt from synthesis by make signoff at 3fed1b6 on the tile hold stage's views",GDS,23.7,0,,0,0,
top_run11_vt,"Vt stage on top run 11 (9318584): 95 hold cells slower, 133 budget-path cells and 2 SRAM clock buffers faster",Vt stage,20.2,0,1.6,0,0,
tile_signoff_6a,"make signoff at 3fed1b6: tile with its hold stage",SIGNOFF PASS,7.8,,0.9,,0,3342.8
top_signoff_11a,"make signoff at 3fed1b6: top run 11 Vt result; stopped after electrical failed",sign-off fail (4 pins over the slew limit at SS),,,,0,,
top_run11_vt2,"Vt stage again with its slew round (ff7a700): 2 drivers to SLVT",Vt stage,20.2,0,1.6,0,0,
tile_signoff_6,"make signoff at c4481b0: tile with its hold stage",SIGNOFF PASS,7.8,,0.9,,0,3342.8
top_signoff_11,"make signoff at c4481b0: top run 11 Vt result with its slew round",SIGNOFF OPEN (electrical: 3 pins at 0.328 ns),12.3,,1.6,0,0,4018.5
flat_run11,"flat timing of top run 11's Vt result with the tile's hold stage (make signoff at c4481b0)",flat timing pass (result_* over its budget),25.0,0,1.2,,,
handoff_run11,"make handoff and handoff-check on top run 11's Vt result with the tile's hold stage",hand-off views,,,,,,
tile_hold_2,"tile hold stage of b867e8f: 983 cells to a slower Vt, then 258 cells between the result registers and the result ports to SLVT (result_* setup +89.4 ps alone, was +74.3; flow final report +8.35 ps setup)",hold stage,8.4,,,,,
tile_signoff_7e,"early sign-off of the tile hold stage of b867e8f (6 threads, own out folder)",SIGNOFF PASS,7.8,,0.9,,0,3342.8
top_run12,"top built again from synthesis by make signoff at b867e8f (tile views of the new hold stage, 35% slew margin in repair): 0 overflow, router 0 violations; flow final report +4.66 ps",route,4.7,0,,0,0,
top_run12_vt,"top run 12's Vt stage: 55 cells slower, 153 to SLVT (setup), 132 to SLVT (tile budgets), 1 slew driver to SLVT; before it the stage read setup +1.2 ps and hold -4.8 ps",Vt stage,,,,0,0,
top_signoff_12a,"first sign-off of top run 12's Vt result, stopped: electrical failed only on the stale pending row",stopped,,,,,,
top_signoff_12,"sign-off of top run 12's Vt result with --record, signoff/pending empty",SIGNOFF PASS,16.0,,5.1,0,0,4111.3
handoff_run12,"make handoff and handoff-check on top run 12's Vt result with the tile's hold stage of b867e8f",hand-off views,,,,,,
flat_run12,"flat timing of release 1.0 (top run 12's Vt result, the tile's hold stage of b867e8f): every tile port within its budget (result_* 243.9 ps against 250)",flat timing pass,27.9,0,5.1,,,
tile_signoff_8,"release 1.0: tile sign-off in make signoff from a fresh clone of 8566459 with an empty build folder (beside the top's build, 6 threads; lock not applicable in the clone)",SIGNOFF PASS,7.8,,0.9,,0,3342.8
top_signoff_13,"release 1.0: top sign-off in the same make signoff (11 threads), lock and record compared; databases byte for byte those of top run 12",SIGNOFF PASS,16.0,,5.1,0,0,4111.3
flat_clean,"release 1.0: flat timing in the same make signoff, beside the top's sign-off",flat timing pass,27.9,0,5.1,,,
mut_mle4,"top bench with the wit_ready check at aba8cae (bench, coverage, mutants; 6 threads)",bench pass,,,,,,
handoff_clean,"release 1.0: make handoff and handoff-check in the clean clone of 8566459 after make signoff (LEF pins pass, SDCs agree within 0.001 ps)",hand-off views,,,,,,
router_rule_probe,"release 1.0's routed top: one signal net routed again in a 24 x 18 um window, routed nets' guides cleared; 14 spacing markers with the tree's non-default rules kept, 0 with them set aside (scripts/router_rule_probe.tcl)",detailed route probe,,,,,14,
top_eco_clock_1,"ECO of release 1.1 on a copy of release 1.0's cached top: 16 tile clock buffers in the first row outside the halo, legalized, 24 nets routed in a window, non-default rules set aside",detailed route (60 iterations),,,,,1,
top_eco_clock_2,"as top_eco_clock_1, first router pass of 4 iterations, then the marker nets routed again in a second pass",detailed route killed (signal 9),,,,,2,
top_eco_clock_3,"as top_eco_clock_1, 56 nets with M1 or M2 wiring over the buffers released",stopped (window grew to the whole die),,,,,,
top_eco_clock_4,"ECO of release 1.1: buffers on free sites with no M1 or M2 wiring over their pins, one router pass (33.3 min, 8 threads), Vt round by replace_cell",routed (0 violations),16.6,0,3.8,0,0,4113.1
eco_signoff_1,"sign-off of skarn_mle-eco on top_eco_clock_4 (5 threads, --record): frozen 16 cells added, 94 nets routed again",SIGNOFF PASS,16.6,,3.8,0,0,4113.1
tile_signoff_9,"release 1.1: tile sign-off in make signoff at 68f0984 (3 threads, lock compared)",SIGNOFF PASS,7.8,,0.9,,0,3342.8
eco_signoff_2,"release 1.1: sign-off of skarn_mle-eco in the same make signoff (8 threads), lock, frozen and record compared; ECO database byte for byte that of top_eco_clock_4",SIGNOFF PASS,16.6,,3.8,0,0,4113.1
flat_rel11,"release 1.1: flat timing in the same make signoff: tiles' registers 518.5 to 569.6 ps on core_clk at SS, +12.3 ps hold inside the tiles at FF",flat timing pass,16.7,0,3.8,,,
handoff_1.1,"release 1.1: make handoff and handoff-check in the clone at 00a8e08 from the ECO's database; views no kinder than flat timing (largest 0.0 ps), LEF pins, SDCs and 39 scan chains pass",hand-off views,,,,,,
handoff_dev_2,"views set and checked at four port conditions (table; BUFx4 driver with 16 and 40 fF more; 60 ps clock transition) on release 1.1 databases; handoff_1.1 views fail at load by 53.1 ps and at heavy by 132.5 ps, three-condition views fail at the clock transition by 9.6 ps, four-condition views pass at SS with 0.0 ps",hand-off views,,,,,,
tile_signoff_10,"release 1.1: tile sign-off in an uninterrupted make signoff at 8db68c1 (6 threads, lock compared)",SIGNOFF PASS,7.8,,0.9,,0,3342.8
eco_signoff_3,"release 1.1: sign-off of skarn_mle-eco in the same make signoff at 8db68c1 (8 threads), lock, frozen and record compared; 12 of 12 project checks",SIGNOFF PASS,16.6,,3.8,0,0,4113.1
tile_signoff_11,"release 1.1: tile sign-off in the uninterrupted make signoff at e564cd2 (6 threads, lock compared), 24.5 min",SIGNOFF PASS,7.8,,0.9,,0,3342.8
eco_signoff_4,"release 1.1: sign-off of skarn_mle-eco in the same make signoff at e564cd2 (8 threads, 49.6 min), lock, frozen and record compared; 12 of 12 project checks; make signoff 1 h 14 min",SIGNOFF PASS,16.6,,3.8,0,0,4113.1
handoff_1.1b,"release 1.1: make handoff (16.5 min) and handoff-check (11.2 min) in the clone at e564cd2; views set from four port conditions pass at every corner, condition and mode (largest 0.0 ps), LEF pins, SDCs and 39 scan chains pass",hand-off views,,,,,,
measure_1.1,"release 1.1's final databases in the build cache (tile_signoff_11, eco_signoff_4, e564cd2) measured for release 1.2: power by group at TT equal to the sign-off's (unit 190.418 mW, tile 13.630 mW; top design repair buffers 9.802 mW), flat clock arrivals at SS (top registers 556.1 ps mean, tiles 528.5 to 579.5 ps; 175.3 ps of delay buffers on the top's mean path), cells by cause",measurement,16.7,,,,,
grid_r12_1,"release 1.2 top grid (flow/r12/top/pdn.tcl: M7 0.544 um at 5.4 um, M8 1.6 um at 7.2 um) against release 1.1's, each built by pdngen on release 1.1's final top database and solved by analyze_power_grid with eco_signoff_4's instance power and bump sites in a scratch exploration (release 1.1 grid reproduces 2.199/2.078%); worst drop VDD 2.199 to 1.787% (place16533), VSS 2.078 to 1.721%; expected sums 2.12% and 2.02%; deck, routing and timing not run",power grid analysis,,,,,,
flat_rel11_fix,"corrected flat timing script on release 1.1's final databases: each tile's mean now over all its registers (one register before), +9.9 to 10.0 ps on core_clk and +8.4 to 8.6 ps on ring_clk at SS; every existing check passes with the same slacks; the new clock balance check at 40 ps fails on release 1.1 (227 tile core_clk registers beyond, u_tile0 +41.0, u_tile5 -44.6 ps)",flat timing,16.7,,3.8,,,
top_rc_r12,"release 1.2 repair margins: estimate against extraction on release 1.1's base build (30,621 nets matched by name); layer RC fitted to median capacitance and Elmore delay on nets over 100 um; repair after global route replayed on 4_cts.odb: 515 buffers at 35/20 with release 1.1 values, 420 at 30/25 with release 1.2 values at the same expected slew misses; placement repair 17 to 2 buffers; global placement with median placement RC 5,495 against 5,127 place buffers",analysis and repair replay,,,,,,
handoff_dev_3,"views as tables over data transition (0 to 320 ps), clock transition (0 to 100/60/72 ps at SS/TT/FF) and output load (pin table to 40 fF), set from four end conditions and an inside point, on release 1.1 databases; make handoff 31 min and handoff-check 31 min at HANDOFF_JOBS=2; all 30 comparisons pass (ends within 0.002 ps, inside pessimistic by up to 11.2 ps)",hand-off views,,,,,,
handoff_rel11_check,"make handoff-check with the five port conditions on release 1.1's views: fails at every corner, condition and mode, kinder by up to 75.4 ps in timing (scan_en setup, SS) and 507.4 ps in output transition (ring_out[6], FF)",hand-off views,,,,,,
handoff_dev_3_quarter,"handoff_dev_3 views timed at SS at a quarter and three quarters of every range: kinder than flat timing by up to 2.8 ps (ring_in[8] setup) and 1.5 ps",hand-off views,,,,,,
tile_r12_2,"release 1.2 tile: own clock tree (BUFx10 leaves, BUFx12f trunks and drivers, ICGx5 SLVT gates) through route, ECO, Vt and hold stages; core_clk late mean 155.3 ps and ring_clk 156.4 ps at SS routed; 176 tree cells; 21,113 cells; 13.05 mW at TT with tile_signoff_11's activity (clock 1.59)",tile build,10.1,,,,,
tile_signoff_r12_1,"signoff run of skarn_tile-r12 (tile_r12_2) with --record: SIGNOFF PASS, 27 checks; core_clk 142.1 ps and ring_clk 144.8 ps at SS, power 13.047 mW (clock 1.586), 21,113 cells, setup +6.2 ps, hold +6.5 ps, IR 0.329%; goals met (160 ps, 13.2 mW, 21,575 cells); the first run without --record failed only record",tile sign-off,6.2,,6.5,,0,
top_grt_r12,"release 1.2 top clock (top_cts_r12 on release 1.2's tile views) taken into global route: setup met within margin, hold repair began at -108.8 ps WNS on u_output skid_second and was stopped; the same tree reads 399.8 ps late on the placement estimate and 597.6 ps on the global-route estimate (561.9 with release 1.1's layer values), so the matching's clock wire model does not hold for the spines and branches",global route,-4.5,,-108.8,0,,
handoff_dev_4,"views with index points at every quarter of both axes, raised where an interior point shows interpolation kinder (along the load by twice its distance), on release 1.1 databases; make handoff 4126 s at HANDOFF_JOBS=2, 18 flat points a corner",hand-off views,,,,,,
handoff_dev_4_check,"make handoff-check on handoff_dev_4 with quarter and three-quarter conditions: all 42 comparisons pass, LEF pins and six SDCs pass; 1825 s",hand-off views,,,,,,
handoff_dev_4_sample,"handoff_dev_4 views timed at SS at ten points off the grid: every comparison passes, at most 0.73 ps kinder (scan_out[34] early transition)",hand-off views,,,,,,
handoff_dev_3_recheck,"new make handoff-check on handoff_dev_3 views: 12 of 42 comparisons fail at the quarter and three-quarter conditions (up to 3.1 ps kinder at TT, wit_data[35] setup), make exit 2",hand-off views,,,,,,
top_grt_r12_stages,"top_grt_r12's tree read stage by stage on both estimates (clock on M6-M7): spine stages 28 ps of buffer on both, a 100 um spine net 6-11 ps placed and 20-39 ps on global route; u_tile7 core_clk 246.2 vs 329.6 ps",global route estimate,,,,,,
top_grt_r12_wide,"0.16 um rule on M6/M7 for 27 spine nets: u_tile7 pin 329.6 -> 250.4 ps on the global-route estimate, global route 12 min instead of 1.5; on 74 nets global route still iterating after 35 min and dropped the rule on three nets (GRT-0273); stopped, not used",global route estimate,,,,,,
top_cts_r12_grt_a,"release 1.2 top tree step matched on global route (clock on M6-M7), taps at their sinks: output buffer second gate raises the core_clk target by 90.8 ps to 542.3 ps; mean 551.0 ps after two rounds; 301 pads",clock tree,,,,,,
top_cts_r12_grt_b,"as top_cts_r12_grt_a with taps beside their spine node: raise 0.5 ps, core_clk target 451.8 ps, mean 448.1 ps, ring_clk 407.4 ps (target 412.6) on the global-route estimate; 232 pads; setup -0.14 ps after the step's repair",clock tree,-0.14,-0.1,,,,
top_grt_r12_b,"release 1.2 top global-route stage: 0 overflow; repair added 348 design and 714 hold buffers (401 hold endpoints from -44.7 ps); -1.71 ps setup, +10.0 ps hold; fresh global route reads core_clk top registers 482.1 ps late mean, ring_clk 430.2 ps",global route,-1.71,-1.71,10.04,0,,
top_route_r12_b,"release 1.2 top detailed route of top_grt_r12_b: 0 violations in 30 min on 8 threads; flow final report +28.1 ps setup; clock routes to the tile pins detour over the SRAM band",detailed route,28.1,0,,0,0,
top_flat_r12,"make clock-stages on the routed release 1.2 top (Vt stage) and tile, SS, midway: core_clk top registers 421.3 ps (556.1 in release 1.1), tile means 408.3 to 436.4 ps (-13.0 to +15.1 against the top), ring_clk top 367.1 ps (397.9), ring tile means 372.8 to 392.2 ps; u_tile7 core_clk pin 290.7 ps late",clock stages,,,,,,
top_signoff_r12_1,"make r12-signoff on top_route_r12_b: SIGNOFF PASS skarn_tile-r12 (28); SIGNOFF FAIL skarn_mle-r12 (27 passed; slack: hold -2.4 ps at FF on one scan path; goals: core_clk 0.42126 ns > 0.400, power 186.34 mW > 181.0; record); drc pass; drop 1.79%/1.71%; 27,498 cells; project checks: top_floorplan error, flat_timing 13 u_tile7 registers 40.0-44.7 ps from the top mean and the FF hold path",sign-off,16.7,,-2.4,,0,
power_r12,"make power-groups LEVEL=top on the release 1.2 top with its sign-off activity: 186.340 mW (tiles -4.659, top clock +0.632, top's own cells 23.112 against 22.544 mW)",power,,,,,,
top_vt_r12_revert,"Vt stage with the budget step's hold check on the first routed release 1.2 top (top_route_r12_b): 129 budget cells to SLVT, 1 (place14570) back to its Vt for hold; worst hold in the stage's session -2.4 -> +0.5 ps, setup +10.3 ps; sign-off not run on it",Vt stage,10.3,,0.5,,,
tile_hold_r12,"worst register-to-register hold pair of each clock inside the tiles, flat (top_signoff_r12_1, FF) against the tile alone: 7.6/7.6 ps core_clk and 13.4/13.4 ps ring_clk; no pair parts at a tile clock pin, so flat timing needs no tile hold margin; the 18 ps stage stays as a Vt choice (about 0.05 mW a tile)",analysis,,,7.6,,,
top_cts_r12_wide,"release 1.2 top tree step with the 27 spine nets on a 0.16 um rule (M6/M7) from the seed placement, pads' nets on the default rule: core_clk target 379.0 ps on the global-route estimate (451.8 with default nets), tile pins 214.5-233.7 ps, register mean 376.9 ps; ring_clk target 352.8 ps; 170 pads; router dropped the rule on 3 spine nets (GRT-0273); 27 min. A first try with pads on the wide rule was stopped (26 nets lost the rule)",clock tree,,,,0,,
top_grt_r12_wide_1,"global-route stage on top_cts_r12_wide: 0 overflow in 26 min, then the detailed placement inside repair_design failed on wire909 (DPL-0036, reach 27 um)",global route,,,,0,,
top_grt_r12_wide_2,"global-route stage again on top_cts_r12_wide with a hook widening the stage's detailed placement: 0 overflow in 34 min, the same DPL-0036 on wire909 inside repair_design, which the hook does not reach; hook removed",global route,,,,0,,
top_vt_r11_check,"release 1.1's Vt stage with the hold return step, on release 1.1's routed top in a separate folder: budget round 1 returns 0 cells, worst hold +5.1 ps; 6_1_fill.odb byte for byte the cached one",Vt stage,9.5,,5.1,,,
diag_dpl,"global route and repair_design of top_cts_r12_wide in one session, stopped at DPL-0036: wire909 (BUFx12f) placed by repair_design at (201.15, 270.54) um on net1679 between pins at (117.1, 193.1) and (215.8, 184.4), at the die's north edge, in no macro or blockage",diagnosis,,,,0,,
handoff_r12_1,"make r12-handoff and r12-handoff-check on the first routed release 1.2 top after the Vt stage with the hold return (top_vt_r12_revert) and the r12 tile: 42 view comparisons pass (3 corners, 7 conditions, 2 modes; largest 0.0 ps kinder), LEF pins, 39 scan chains and SDCs (0.001 ps) pass; views 2.59-2.62 MB each; 73 and 28 min beside other runs",hand-off,,,,,,
top_grt_r12_ndr,"global route alone from top_cts_r12_wide with the spine rule changed in the session: 0.16 um at 0.072 spacing took 30 extra rounds (34 min, spines charged usage 300 at macro-edge gcells); 0.16 or 0.096 um at 0.032 spacing 6 rounds (4.2 min, identical guides, 28 nets through the strips beyond the tiles); no rule 4 rounds (2.8 min, 9 nets)",global route,,,,0,,
top_grt_r12_e16,"global-route stage from top_cts_r12_wide with the spine rule's spacing set to 0.032 um: global route 3.5 min, repair_design places all its buffers (557 in 387 nets), no DPL-0036; timing repair ends at 0 ps WNS on the estimate; the flow's power recovery step then stops on report_power without a scene (STA-0103 with two corners)",global route,0,0,,0,,
top_cts_r12_wide_b,"tree step with the spine rule at 0.16 um width and default spacing: 8 min on 8 threads; all 27 spine nets keep the rule; core_clk target 387.4 ps (raised 15.0), register mean 391.0 ps, tile pins 228.2-242.2 ps; ring_clk target 353.0 ps, mean 350.6 ps; 123 and 12 pads (global-route estimate, SS)",cts,,,,0,,
top_grt_r12_recover,"global-route stage of top_cts_r12_wide_b with power recovery (repair_timing -recover_power 100 through the hook): global route 5.5 min, 0 overflow, repair_design 740 buffers in 514 nets, timing repair 12 buffers and 457 resizes to 0 ps WNS; the recovery had resized 8,591 cells for -0.1% area after 50 min, its slack column reading -0.971 ns from iteration 10,900, and was stopped; the stage was rebuilt without it",global route,0,0,,0,,
top_grt_r12_nr,"global-route stage of top_cts_r12_wide_b without power recovery: pin access 3.4 min, global route 5.6 min with 0 overflow, repair_design 16 min, timing repair 11 min (12 buffers, 457 resizes) to 0 ps WNS on the estimate",global route,0,0,,0,,
top_signoff_r12_2,"make r12-signoff on the wide-spine top (a01ce10, hash d9d15921092093aa), 83 min: SIGNOFF PASS skarn_tile-r12 (28); SIGNOFF FAIL skarn_mle-r12 (26 passed; electrical: wire847/A 0.3663 ns slew; goals: power 186.53 mW > 181.0; open: hold -8.8 ps at FF on 36 endpoints, record); core_clk 369.0 ps and ring_clk 313.6 ps at SS; IR 1.78%; 27,663 cells; project checks 10 of 12: flat_timing (balance: u_tile3/6/7 up to +43.2/+43.2/+50.0 ps; FF hold), top_floorplan (tile utilization 53.4%)",sign-off,28.4,,-8.8,0,0,
top_reset_1,"first top of the reset mend (RTL of 00c4cc2), release 1.1's recipe on the unchanged tile: GP 27.7 min, CTS 3.6 min (577 hold buffers), GRT 17 min with 0 overflow, DRT 63 min to 0 violations on 11 threads; Vt stage hold -8.1 to +3.3 ps; clock ECO 16 buffers; SIGNOFF PASS skarn_mle-eco (30 passed); project checks 10 of 12 run pass, flat_timing fails on u_ring_core_sync.stage1/D (bounded only by set_max_delay), ir_sum not reached; superseded by the second part of the mend before it landed",sign-off,10.9,,3.1,0,0,
reset_signoff_1,"tile of the second reset mend (832e742), from an empty folder: 1 h 47 min to final, hold stage and views 7 min; SIGNOFF FAIL skarn_tile, 26 passed, slack fails: setup -20.0 ps at SS on 85 factor_data to operand_a_q paths (0.85 ns in all), hold +1.2 ps at FF; tile project checks pass (slices 100.0%, utilization 54.52%, SLVT 29.3%, scan 5 of 5)",sign-off,-20.0,-846.5,1.2,0,0,
reset_signoff_1_place,"top of the second reset mend on that tile (674e765, input hash 768cee5446affd52): global placement 45 min beside the tile's sign-off; detailed placement fails with DPL-0036 on wire11699, a repair buffer 24 um inside u_tile4",placement,,,,,,
reset_signoff_1_resume,"the same top resumed at detailed placement with DETAIL_PLACEMENT_ARGS (input hash 2d7116a99cc72bc0): CTS 5.3 min, global route 26.4 min, detailed route 67.7 min to 0 violations on 11 threads; flow view at final setup +16.7 ps, hold -24.5 ps on 176 endpoints before the Vt stage",route,16.7,0,-24.5,0,0,
reset_signoff_1_vt,"Vt stage of the resumed top (hash cba253dfce50776b): flow view setup +22.6 ps, hold -1.8 ps; signoff/skarn_mle.toml (no clock ECO): SIGNOFF FAIL skarn_mle, 27 passed, slack (hold -1.77 ps at FF, u_lookup.sram_address[56] to u_sram7.ram/addr_in[0]), levels (tile FAIL), record (excepted endpoints 470 against 482); setup +20.2 ps at SS; 192.04 mW; project checks 9 of 11 pass, flat_timing (FF hold -2.2 ps) and tile_clock_pins (no ECO buffers) fail",sign-off,20.2,0,-1.8,0,0,
reset_signoff_1_tile760,"the second layout's tile rebuilt from an empty folder at b567aea (input hash f1a33ae932cbf3a7), byte for byte the earlier build, signed off at the 760 ps factor_data and 540 ps cmd_* budgets of 353e72a: SIGNOFF PASS skarn_tile, 27 passed; setup +6.4 ps at SS (cmd_op[0] to accumulator1_gate.icg/ENA), hold +1.2 ps at FF (factor_data[12] to operand_a_q[12]); 13.818 mW; mutant survivor 5",sign-off,6.4,0,1.2,0,0,
reset_signoff_1_vt2,"Vt stage of 731d17f with the launch round on the second layout's routed top (hash dec12aeb484adfef): 3 leaf clock buffers LVT to RVT; flow view hold -1.77 to +0.6 ps, setup +22.6 ps",Vt stage,22.6,0,0.6,0,0,
reset_signoff_1_eco,"release 1.1's clock ECO on reset_signoff_1_vt2 (hash 42ba95361588504a, 11 threads): flow view setup +22.6 ps, hold +0.4 ps; skarn_mle-eco: SIGNOFF FAIL, 29 passed, only levels failed (the tile's report was being rewritten by its own sign-off beside it); slack 42 of 42, drc, lvs, ir, frozen, bench 16 of 16, gatesim 24 of 24; not signed off again, superseded by the coefficient mend",sign-off,19.6,0,0.4,0,0,
reset_signoff_3_tile,"tile of the coefficient mend (17903e9, input hash 4c56aaae751b0578, hold stage b5e57a9014de04ef) by make signoff from an empty folder on 8 threads: 2 h 4 min to final, hold stage and views 8 min; SIGNOFF PASS skarn_tile, 27 passed, in 35 min beside the top's flow; setup +9.6 ps at SS (sum_data[7] to operand_b_q[7]), hold +2.2 ps at FF (factor_data[72] to operand_a_q[72]); 13.897 mW; 20,562 synthesized cells; mutant survivor 5",sign-off,9.6,0,2.2,0,0,
reset_signoff_3_top,"top of the coefficient mend on that tile (input hash d70b8f08501cc576), make signoff on 11 threads: global placement 50.8 min, detailed placement 3.2 min, CTS 4.5 min (1,210 hold buffers), global route 22.2 min, detailed route 58.3 min to 0 violations; flow view setup +10.1 ps, hold -22.5 ps; Vt stage (c6e42712fe8fc560) hold -5.7 ps, launch round no buffer; clock ECO (3d0dc785a578db8e) 16 buffers; skarn_mle-eco: slack fails, hold -5.9 ps at FF on u_table_load.write_data[7] to u_sram9.ram/wd_in[7], 3 of 12,811 endpoints (11.5 ps in all); setup +8.2 ps at SS; SIGNOFF FAIL skarn_mle-eco, 29 passed, failed slack only (drc 3,384 s, lvs, ir, frozen, levels pass); 192.6 mW; IR sum 2.543% VDD, 2.431% VSS; project checks 10 of 11 pass, flat_timing fails on the same hold; hand-off not run",sign-off,8.2,0,-5.9,0,0,
reset_3_holdtrial,"hold stage on the third layout's Vt stage database (flow/top/eco_hold.tcl, folder holdtrial, 4 threads): margin 3 ps, 13 BUFx2 (RVT), 26 nets routed to 0 violations; FF probe clears the listed misses, u_sram6/u_sram7 wd_in[7] then -1.60 and -0.26 ps (siblings on the split net); margin 8 ps takes 60 endpoints and 119 nets",hold ECO,,,-1.6,,0,
reset_3_holdtrial8,"the same stage with a margin of 8 ps: 60 buffers, 119 nets routed to 0 violations; FF probe (flow SDC, propagated clocks, FF alone) worst hold +0.86 ps (u_sram9.ram/wd_in[17]); SS setup not probed; not on the clock ECO's result, not signed off",hold ECO,,,0.86,,0,
reset_signoff_4_tile,"tile of the coefficient mend (17903e9) rebuilt from an empty folder by make tile-level and make signoff at 83aa6e9 on 8 threads (input hash 4c56aaae751b0578, hold stage b5e57a9014de04ef, as reset_signoff_3): 1 h 56 min to final, hold stage and views 7 min; SIGNOFF PASS skarn_tile, 27 passed, in 33 min beside the top flow, figures equal to reset_signoff_3 (setup +9.6 ps at SS, hold +2.2 ps at FF, 13.897 mW, 20,562 cells; mutant survivor 5)",sign-off,9.6,0,2.2,0,0,
reset_signoff_4_top,"top of the coefficient mend on that tile by make signoff at 83aa6e9 on 11 threads (input hash d70b8f08501cc576): global placement 52 min, detailed placement 3.3 min, CTS 4.9 min, global route 21.5 min, detailed route 63.3 min to 0 violations; Vt stage (1659e1a6a7aa1a60) setup +10.1 ps, hold -5.7 ps in the flow view; clock ECO (095a7ea93bc8c520) 43 min; hold stage 69 buffers, 136 nets, 6 M4 markers left at SRAM pin columns, stage stopped, no top sign-off",route,,,,0,6,
reset_4_hold,"hold stage in two sessions on the fourth layout's clock ECO result (make top-eco-hold-level at 8271f5a, second session by hand at c00bb95): 69 buffers, 136 nets, 6 M4 markers after the first session; 4 marker nets routed again to 0 violations; partial sign-off run (--only parasitics,slack,frozen,goals, not a sign-off): slack 42 of 42 pass, setup +8.2 ps at SS, hold +3.8 ps at FF (u_sram0.ram/wd_in[4]), frozen 5 of 5, cells_added 85, nets_rerouted 550",ECO,8.2,0,3.8,0,0,
