run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-m5,2026-12-22,835f5c0,synthesis,,,,,,8371,SOLVE_MULTIPLIERS 5: 62982 cells; misses throughput
synth-m6,2026-12-22,835f5c0,synthesis,111,0,,,,8557,SOLVE_MULTIPLIERS 6: 64583 cells; chosen; slack at SS without wires
synth-m7,2026-12-22,835f5c0,synthesis,,,,,,9005,SOLVE_MULTIPLIERS 7: 68491 cells
place-1,2026-12-22,9e747c2,placement,-2.8,-9.4,,,,9932,core 250.51 x 125.28 um; 53% at floorplan; 57% after scan swap and repair
cts-scan-en-timed,2026-12-22,9e747c2,cts,-2239.6,-9296829,-85.2,,,,earlier placement copy; scan_en released and timed at 1 GHz; 10815 SE endpoints failing; stopped
cts-clusters-default,2026-12-22,9e747c2,cts,-135.8,-56952,-85.2,,,,earlier placement copy; scan_en cut; default clusters; arrivals 366 to 496 ps at SS; after the tree
cts-no-insertion-delay,2026-12-22,9e747c2,cts,-331.8,-37483,-160.6,,,,earlier placement copy; -no_insertion_delay; arrivals 272 to 606 ps; after the tree; rejected
cts-clusters-10,2026-12-22,9e747c2,cts,-88.3,-22731,-77.9,,,,earlier placement copy; clusters of 10 within 25 um; arrivals 358 to 508 ps; after the tree; chosen
scan-1,2026-12-22,9e747c2,scan,,,,,,10174,16 chains of 688 (core_clk) and 126 (fabric_clk); 1019 scan_en buffers; 58%
cts-1,2026-12-22,9e747c2,cts,-51.4,-7785,1.8,,,10971,4_cts.odb; from -194.6 ps after the tree; -repair_tns 0; 6529 hold buffers; SRAM lead 106 to 164 ps at SS; 61%
grt-1,2026-12-22,9e747c2,global route,-181.7,-58275,-68.6,0,,10971,5_1_grt before repair; 623139 um; M2 46%; six extra iterations
grt-1-repair,2026-12-22,9e747c2,global route,-108.1,-23661,-38.2,0,,11274,5_1_grt.odb after setup and hold repair; 62%; detailed route not started
cts-2-base,2026-12-22,c3c43eb,cts,-30.4,-885,-2.8,,,10623,4_cts.odb with the settings of cts-1; -123.6 ps after the tree; core_clk spread 131.1 ps SS and 73.6 ps FF; SRAM lead 77.3 ps FF
cts-2-balance-levels,2026-12-22,c3c43eb,cts,,,,,,,-balance_levels; same tree as cts-2-base (spread 101.3 ps SS on 4_1_tree); rejected
cts-2-gates-centroid,2026-12-22,c3c43eb,cts,,,,,,,clock gates placed at their registers' centroid before the tree; same tree (101.2 ps); the tree builder moves them itself; rejected
cts-2-macro-clusters-1,2026-12-22,c3c43eb,cts,,,,,,,-macro_clustering_size 1; tree builder crashed with signal 11; rejected
cts-2-trim-both,2026-12-22,c3c43eb,cts,-117.1,-32729,-57.0,,,,early gates trimmed and 10 balancing buffers removed above late gates; after the tree; -33.1 ps after setup repair; rejected
cts-2-trim,2026-12-22,c3c43eb,cts,-29.2,-457,-3.3,,,10624,4_cts.odb; 12 buffers ahead of early gates; 5 registers moved to leaves; -111.9 ps after the tree; spread 89.0 ps SS and 51.8 ps FF; SRAM lead 75.7 ps FF; chosen
grt-2-base,2026-12-22,c3c43eb,global route,-57.1,-4891,-10.4,0,,10734,5_1_grt.odb of cts-2-base after repair; -104.5 ps before repair
grt-2-trim,2026-12-22,c3c43eb,global route,-44.3,-3749,-9.9,0,,10729,5_1_grt.odb of cts-2-trim after repair; -84.5 ps before repair; 1359 hold buffers
route-1-explore,2026-12-22,c3c43eb,detailed route,,,,0,0,10734,exploratory detailed route of grt-2-base (base tree) in a scratch build: 0 violations and 0 antenna nets after 2 iterations (17456 after the first); 706804 um; 44 min on 8 threads; timing not extracted
final-1-explore,2026-12-22,c3c43eb,final,110.4,0,-58.6,0,0,10734,exploratory: fill and extraction of route-1-explore in a scratch build; SS setup +110.4 ps; hold -58.6 ps (SS) and -47.6 ps (FF, TNS -5.47 ns); no GDS streamed; not a sign-off figure
signoff-trial-1,2026-12-22,c3c43eb,sign-off,-46.8,-574,-100.3,0,0,10604,signoff run (layout/decks/timing/logic/gatesim) on final-1-explore and its GDS; FAIL: slack (func SS setup -46.8; shift SS removal -100.3 on core_rst_n; func FF hold -8.6); electrical (slew 517 ps on a tie-low cell with 13 loads; 56 unbuffered ports); structure (allow list); crossings (scan_out[15] budget); 69.0 mW; IR 0.63 %; DRC 0; LVS pass; equiv pass
eco-1-trial,2026-12-22,c3c43eb,ECO,,,,,,,flow/eco.tcl on route-1-explore: extracted before ECO SS -46.8 FF hold -7.2; 2123 hold buffers added; detailed route stopped with a segmentation fault (checkConnectivity break on fabric_rst_n)
route-2,2026-12-22,5ab8c22,detailed route,,,,,,,committed flow from synthesis (ROUTE_HOLD_MARGIN 25): killed at 8 min of detailed routing (exit 137) when three sessions of over 20 GB ran at once
grt-3,2026-12-22,5ab8c22,global route,-58.6,-3707,1.9,0,,,committed flow from synthesis with ROUTE_HOLD_MARGIN 25 ps: FF hold met (+1.9 ps) on global routes; SS setup -84.5 ps before repair; 63 % utilization; after the tree -29.2 ps SS
place-4,2026-12-22,b86caac,placement,0.0,0,,,,,committed flow from synthesis with the early column-sum controls; port buffers (111) and one tie cell a load; 57 % utilization; SS setup met after repair (-60.2 ps after global placement)
cts-4,2026-12-22,5927ff0,cts,-20.9,-561,1.3,,,,4_2_func.odb; -147.2 ps after the tree (window and normalizer paths; registers' SS arrivals 420 to 530 ps); -22.8 ps after setup repair; SRAM lead at SS 124 to 160 ps; first attempt stopped in repair_timing (RSZ-3009) on a do-not-touch port buffer
shift-4,2026-12-22,5927ff0,cts,,,14.4,,,,4_cts.odb: shift-mode hold and removal repair; worst -123.7 ps (removal at SS on u_reset_sync.first_stage_reg/SETN) before; +18.3 ps SS and +14.4 ps FF after
grt-4-base,2026-12-22,5927ff0,global route,-79.8,-15664,-38.2,0,,,4_cts.odb on global routes before repair; M2 35 % and M3 36 % used, M5 to M7 under 12 %; its hold repair ran over 20 minutes on 5175 endpoints and was stopped
grt-4-layers,2026-12-22,5927ff0,global route,-54.3,-4061,0.1,0,,,same database with global_route -resistance_aware: chosen; -critical_nets_percentage 10 changed nothing (-79.8 ps); M2 0.5 and M3 0.4 adjustments with both options -54.3 ps
grt-5,2026-12-22,41bd228,global route,-59.0,-4939,-20.1,0,,,resistance-aware first route; -36.2 ps inside the repair, 3594 hold buffers; the incremental calls left the mode out and rerouted the repaired nets without it: -59.0 ps SS and -20.1 ps FF hold after; stopped in detailed routing
grt-6,2026-12-22,a2e6cf9,global route,-39.8,-556,19.4,0,,19780,5_1_grt.odb: every global_route call resistance-aware; -54.3 ps before repair; 12 setup buffers and 1712 resized; 3594 hold buffers at a 25 ps margin; 63 % utilization; M6 16 % and M7 6 % used
route-3,2026-12-22,a2e6cf9,detailed route,-7.7,-15,11.2,0,0,,5_route.odb of grt-6: 0 violations and 0 antenna nets after the 4th iteration; about 45 min on 8 threads; figures from the extraction of the ECO stage (SS setup -7.7 ps, TNS -14.9 ps; FF hold +11.2 ps)
eco-2-reroute,2026-12-22,a2e6cf9,ECO,,,,,,,flow/eco.tcl with locked cells and incremental reroute on route-3: repair_design 2 buffers and 19 threshold swaps (+4.8 ps estimated); 53 nets rerouted; the detailed router reported 732401 violations at 30 % of its first pass (31 GB) and was stopped
eco-3,2026-12-22,c188a5d,ECO,11.9,0,4.3,0,,,flow/eco.tcl threshold swaps on route-3 (5_3_eco.odb): 42 then 11 cells to SLVT in two rounds; SS setup -7.7 to +11.9 ps; FF hold +11.2 to +4.3 ps; no placement or routing change; chosen
final-2,2026-12-22,c188a5d,final,11.9,0,4.3,0,,,6_final.odb and 6_final.gds of eco-3: fill, extraction read into each corner; SS setup +11.9 ps, FF hold +4.3 ps (flow's own extraction)
signoff-1,2026-12-22,d977540,sign-off,11.9,0,4.3,0,0,11574,signoff run --record on final-2 and its GDS: SIGNOFF OPEN (27 passed; electrical open: 4 pins over the 320 ps slew limit at SS; antenna N/A); power 69.3 mW; IR 0.86 %; core_clk latency 382 ps and skew 86 ps at SS; own clock report: SRAM lead at FF 35.3 ps (under 60)
clock-report-2,2026-12-22,0595b88,clock report,,,,,,,scripts/clock_report.tcl on final-2 (6_final.odb) timing the SPEF read back as sign-off does: core_clk insertion 382.4 ps at SS (the sign-off's latency) and 226.0 ps at FF; SRAM clock lead 65.4 to 93.2 ps at FF and 98.3 to 141.3 ps at SS; PASS; on the tree database (4_cts.odb, placement estimate) the same report read 450.8 ps at SS and leads of 111.8 to 144.7 ps at SS and 70.4 to 97.9 ps at FF; the same tree timed straight from the in-session extraction had read 228.4 ps and 35.3 ps (signoff-1)
eco-4-test,2026-12-22,0595b88,ECO,5.9,0,11.2,0,,,flow/eco.tcl on route-3 in a scratch folder with clock-network cells left out: 20 then 7 cells to SLVT (SS -7.7 to +5.9 ps; FF hold stays +11.2 ps); the slew round swapped the driver of the one net over its limit (u_boxsum.out_token_reg); eco-3 had swapped 30 tree buffers among its 53 cells
grt-7,2026-12-22,0595b88,global route,-39.8,-557,19.4,0,,,5_1_grt.odb with repair_design -slew_margin 20: 6 slew violations at the margin, 12 buffers; otherwise as grt-6 (-54.3 ps before repair)
route-4,2026-12-22,0595b88,detailed route,-21.9,-50,13.8,0,0,,5_route.odb of grt-7: 0 violations and 0 antenna nets after 4 iterations; 41 min on 8 threads; 29 GB peak; figures from the ECO stage's extraction
eco-5,2026-12-22,0595b88,ECO,9.0,0,13.8,0,,,flow/eco.tcl without clock-network cells on route-4: 54 cells to SLVT in one round; slew round found no net over its limit; chosen
signoff-2,2026-12-22,57a4e88,sign-off,9.0,0,13.8,0,0,11576,kept build folder (grt-7 to final of 0595b88): first run SIGNOFF FAIL (electrical: the stale pending slew row only); with the row removed SIGNOFF PASS (29 passed; lock and record compared); worst slew 259.6 ps; own checks pass; SRAM lead at FF 68.9 ps
signoff-3,2026-12-22,57a4e88,sign-off,9.0,0,13.8,0,0,11576,make signoff SIGNOFF_ARGS=--record in a clean clone with an empty build folder (130 min): SIGNOFF PASS (27 passed; lock not applicable outside the project folder; record written); own checks pass; figures equal to signoff-2; runs/full-pass-2.rst
place-5,2026-12-23,d468de3,placement,-4.3,-6,,,,,2:1 die (257.04 x 128.52 um; core 252.72 x 124.20 um at 53.00 %); -80.4 ps after global placement; 4 endpoints at -4.3 ps after detailed placement
cts-5,2026-12-23,d468de3,cts,-36.4,-2617,-1.6,,,,tree and functional repair: -128.4 ps after the tree; -39.1 ps after repair; -36.4 ps SS and FF hold -1.6 ps after legalization (placement estimate); SRAM taps 117.9 to 163.2 ps lead at SS in the tree stage's estimate
shift-5,2026-12-23,d468de3,cts,-36.4,-2617,10.7,,,,shift-mode hold and removal stage: -75.9 ps on core_rst_n before; FF shift hold +10.7 ps after
clock-report-3,2026-12-23,d468de3,clock report,,,,,,,scripts/clock_report.tcl on cts-5's 4_cts.odb (placement estimate): core_clk 481.9 ps at SS and skew 127.1 ps; SRAM lead 72.7 to 102.1 ps at FF; PASS
grt-8,2026-12-23,d468de3,global route,-21.1,-479,15.7,0,,,resistance-aware global route of cts-5: -70.4 ps before repair; 62 setup buffers and 1936 resized (1889 threshold swaps); 3284 hold buffers at a 25 ps margin; worst paths slot_start_reg to u_boxsum.u_window (-21.1 ps) and the compositor blend u_compositor.difference_r to result_5 (-19.7 ps)
route-5,2026-12-23,d468de3,detailed route,0.7,0,7.6,0,0,,5_route.odb of grt-8: 0 violations and 0 antenna nets after 4 iterations; about 40 min on 8 threads; 29.5 GB peak; figures from the ECO stage's extraction (the compositor blend at +18.1 ps)
eco-6,2026-12-23,d468de3,ECO,5.4,0,7.6,0,,,flow/eco.tcl on route-5: 37 cells to SLVT in one round (none on the blend path); slew round found no net over its limit
final-3,2026-12-23,6329f0f,final,5.4,0,7.6,0,,11692,6_final.odb and GDS of eco-6; views written again with their header from the flow of 6329f0f; area breakdown: 64661 synthesized + 26320 cells (20484 hold buffers) = 90981
signoff-4,2026-12-23,d03f24d,sign-off,5.4,0,7.6,0,0,11692,make signoff in the kept build folder (place-5 to final-3): every own check passes (SRAM lead at FF 66.6 ps); SIGNOFF FAIL on record only (figures moved from runs/signoff.csv; die_aspect not in it); 29 passed incl. lock, rebuilt (4 views) and goals (die 33034.8 um2, aspect 2.000); power 69.3 mW; IR 0.55 %
release-1a,2026-12-23,d03f24d,sign-off,8.2,0,8.0,0,0,11692,make signoff SIGNOFF_ARGS="--record --release" in a clean clone with an empty build folder: every stage rebuilt; detailed placement after the tree mirrored 27431 cells (27428 in the kept build) so the layout differs slightly (SS -3.2 ps before the ECO and +8.2 ps after 55 swaps); its Liberty views differ from the committed ones by up to 9.9 ps in port constraints (LEF equal); stopped during the own checks (all passing so far) and the views committed from it (4bb67ec)
release-1b,2026-12-23,4bb67ec,sign-off,,,,,,,the same clone brought to 4bb67ec: make signoff SIGNOFF_ARGS="--record --release" found every stage up to date and passed every own check (SRAM lead at FF 66.7 ps); signoff refused the combination (SIGNOFF ERROR: releases compare figures with the record)
record-5,2026-12-23,4bb67ec,sign-off,8.2,0,8.0,0,0,11692,signoff run signoff/rfc.toml --record in the same build: SIGNOFF PASS (29 passed; record written, rebuilt 4 of 4 views)
release-1,2026-12-23,7a601c0,sign-off,8.2,0,8.0,0,0,11692,make signoff SIGNOFF_ARGS=--release in the release build (every stage up to date): every own check passes; SIGNOFF PASS with the release bars (30 passed; lock, rebuilt 4 of 4, goals 5 of 5, record 24 of 24); runs/handoff-excerpts.txt from it
repeat-1a,2026-12-23,57e9692,global route,-21.1,-479,15.7,0,,,make cts in a clean clone with an empty build folder (THREADS=8) then global route: the old flow's reference; wire length 555058 um; SS -70.4 ps before repair; 3_place.odb differs from repeat-1b (two flops mirrored otherwise; HPWL after optimize_mirroring 324759.5 against 324759.4 um)
repeat-1b,2026-12-23,57e9692,placement,,,,,,,second clean clone of 57e9692 built beside repeat-1a: every stage file equal up to 3_2_global.odb; 3_place.odb differs; not compared further
mirror-1,2026-12-23,57e9692,placement,,,,,,,stage repeats from repeat-1a's 3_3_resized.odb: repair_timing + detailed_placement + optimize_mirroring in one session twice gave equal databases (as repeat-1b); optimize_mirroring alone on that legalized placement 12 times (6 with setarch -R) gave equal databases (as repeat-1a); mirror_cells twice gave equal databases (-1.6% net length in 10.8 s)
repeat-2a,2026-12-23,c7e334e,sign-off,7.2,0,13.4,0,0,11691,make signoff SIGNOFF_ARGS=--record in a clean clone with an empty build folder: every stage to the views (global route -28.0 ps after repair and 555056 um; 0 router violations; ECO 100 swaps from -3.4 to +7.2 ps); every own check passes; SIGNOFF FAIL on rebuilt alone (the committed views of release 1.0); views and record committed (8a7d6f8)
record-6,2026-12-23,8a7d6f8,sign-off,7.2,0,13.4,0,0,11691,signoff run signoff/rfc.toml --record in repeat-2a's build with its views committed: SIGNOFF PASS (29 passed; rebuilt 4 of 4); runs/signoff.csv unchanged
repeat-2b-1,2026-12-23,adf40ca,detailed route,,,,,,,second clean clone of the fixed flow (adf40ca; same flow inputs as c7e334e): every stage file equal to repeat-2a up to 5_1_grt.odb; detailed route killed by the kernel (out of memory) while repeat-2a's ECO and sign-off ran beside it; restarted from 5_1_grt.odb
repeat-2b,2026-12-23,adf40ca,views,7.2,0,13.4,0,0,11691,repeat-2b's detailed route started again alone from its 5_1_grt.odb; make views to the end; make stage-checksums against repeat-2a: 22 of 22 stage files equal (1_synth.v to 6_final.gds and the four views)
release-1.0.1,2026-12-23,8a7d6f8,sign-off,7.2,0,13.4,0,0,11691,repeat-2b's clone fast-forwarded to 8a7d6f8 (views and record only): make signoff SIGNOFF_ARGS=--release found every stage up to date; every own check passes (SRAM lead at FF 67.8 ps; scan shift 16 chains); SIGNOFF PASS with the release bars (30 passed; lock, rebuilt 4 of 4, goals 5 of 5, record 24 of 24); runs/handoff-excerpts.txt from it
hold-1a-grt,2026-12-24,6a91df3,global route,-32.6,-1366,3.4,0,,,clean clone (cloned at 27c6199; 3_place.odb equal to release 1.0.1's; brought to 6a91df3 before the scan stage): chains stitched again in clock order after the tree (1061 links across leaves); 1152 functional and 25 shift-stage hold buffers; ROUTE_HOLD_MARGIN 10 ps: 331 hold buffers on 320 endpoints; wire 561533 um; SS -75.9 ps before repair
hold-1b,2026-12-24,5c76efd,global route,-33.0,-1688,6.9,0,,,second clean clone with ROUTE_HOLD_MARGIN 15 ps (all stage files equal to hold-1a up to 4_cts.odb): 1144 hold buffers on 1113 endpoints at global route; stopped there (one detailed route at a time fits in memory)
hold-1a-eco1,2026-12-24,497c2f5,final,5.1,0,2.1,0,,10316,hold-1a detailed route (0 violations; 38.7 min; 449728 um) and ECO: 108 cells to SLVT (SS -6.0 to +5.1 ps); the hold round searched FF alone (2 flops to RVT; FF +2.1 ps) and left SS hold at -1.5 ps on scan_in[12]
hold-1a,2026-12-24,4000352,final,5.1,0,2.1,0,,10316,hold-1a ECO again with the hold round over every corner: 3 cells to RVT (scan_in_buffer_12 and two flops); SS hold +5.0 ps; make hold-margins (global route to extraction least -12.9 ps; reset paths -6.0 ps); make hold-budget PASS (1508 hold buffers; 10316.3 um2)
hold-1a-record,2026-12-24,4000352,sign-off,5.1,0,-1.0,0,0,10316,make signoff SIGNOFF_ARGS=--record with hold-1a's views copied in: every own check passes; SIGNOFF FAIL (27 passed): SS hold -0.97 ps on scan_in[4] to the first flop of chain 4 and port skew 53.1 ps at SS (4 of 167 port registers over 50 ps), since each chain started on its latest leaf and ended on its earliest; power 68.80 mW; not committed
hold-2,2026-12-24,cf83451,final,7.0,0,-0.3,0,,10319,hold-1a's clone from the tree stage with chain ends from each region: 1093 links across leaves; hold buffers 1186 + 24 + 339 = 1549; SS -34.4 ps after the global-route repair; 0 router violations; ECO 111 cells to SLVT and 3 slower for hold; flow's final hold SS +1.3 TT -0.3 FF -0.3 ps (scan_in[11], no slower driver left)
hold-2-signoff,2026-12-24,cf83451,sign-off,7.0,0,-7.3,0,0,10319,signoff run into its own folder with hold-2's views copied in: SIGNOFF FAIL (28 passed): hold on scan_in[11] to u_boxsum.u_window.last[68]_reg/SI (SS -7.3; TT -6.1; FF -2.4 ps) in both modes and the record (release 1.0.1's figures); clocks pass (port skew 35.0 ps at SS); goals 7 of 7 (cell area 10319 um2; power 68.78 mW); wire 450560 um
hold-3,2026-12-24,570e02d,final,6.0,0,2.6,0,,,hold-2's clone from the tree stage with chain ends from the whole core (within 0.5 ps of the mean): 1090 links across leaves; hold buffers 1171 + 23 + 317 = 1511; SS -34.7 ps after the global-route repair; ECO 164 cells to SLVT and 2 slower for hold; flow's final timing SS +6.0 ps, hold SS +7.8 TT +8.9 FF +2.6 ps
hold-3-signoff,2026-12-24,570e02d,sign-off,,,,,,,signoff run --record with hold-3's views copied in (not committed): slack 45 of 45 (every setup and hold item in both modes at SS TT FF); electrical FAIL: 36 pins over 320 ps slew at FF, worst _097458_/A2 341.5 ps (a 104-load net whose wire sets the edge: 240 ps at FF on global routes, runs/hold-3-slew-margins.txt); rebuilt lock size structure bench design placement crossings equiv grid coverage macros mutants lvs parasitics corners gatesim power drc routing ir passed; the run stopped with the session before clocks, goals and record
hold-4,2026-12-24,145f255,final,5.1,0,2.2,0,,10320,clean clone with an empty build folder at THREADS=8 (flow inputs of a74f719; ROUTE_SLEW_MARGIN 30): same as hold-3 up to global route; the slew repair there put 74 buffers on 37 nets (24 on 13 in hold-3); SS -34.9 ps (TNS -1329) and FF hold +5.2 ps after the global-route repair; 0 router violations in 40.3 min (28.1 GB peak); wire 450588 um; extracted before the ECO SS -17.0 ps and hold SS -6.7/TT -3.7/FF -6.6 ps; ECO 164 cells to SLVT and 8 slower for hold; flow's final SS +5.1 ps, hold SS +6.8 TT +9.3 FF +2.2 ps; no slew miss; hold buffers 1171 + 23 + 318 = 1512; make slew-margins: worst extracted slew under 280 ps (runs/hold-4-slew-margins.txt)
hold-4-record,2026-12-24,a05fa9a,sign-off,5.1,0,0.3,0,0,10320,make signoff SIGNOFF_ARGS=--record in hold-4's clone: every own check passes (hold budget 1512 buffers, 10320.1 um2; SRAM lead at FF 62.5 ps); SIGNOFF PASS (29 passed; goals 7 of 7; power 68.81 mW; port skew 23.4 ps; worst slew 273.4 ps); hold FF +0.3 ps on scan_in[1] to u_boxsum.u_column.sums[44]_reg/SI; views and record committed (3d393b1)
release-1.1,2026-12-24,3d393b1,sign-off,5.1,0,0.3,0,0,10320,hold-4's clone brought to 3d393b1 (views and record only): make signoff SIGNOFF_ARGS=--release found every stage up to date; every own check passes; SIGNOFF PASS with the release bars (30 passed; lock, rebuilt 4 of 4, goals 7 of 7, record 24 of 24); runs/handoff-excerpts.txt and the routed picture from this run and build
hold-4b,2026-12-24,56dfad4,final,,,,0,,10320,second clean clone with an empty build folder at THREADS=8 (flow inputs of a74f719), beside a CI rehearsal for its first 22 min: make views to every stage; make stage-checksums against hold-4: 22 of 22 stage files equal (1_synth.v to 6_final.gds and the four views); no sign-off run of its own
view-rebuild,2026-12-24,e0215dd,final,,,,0,0,10320,clean clone with an empty build folder (THREADS=8; flow inputs of a74f719) for the release 1.2 ECO: make views to every stage; stage_checksums.py compare against hold-4: 22 of 22 stage files equal
view-frozen-signoff,2026-12-24,0343e44,sign-off,5.1,0,0.3,0,0,10320,signoff run signoff/rfc.toml on view-rebuild after the ECO's Makefile and view-input changes: SIGNOFF PASS (30 passed; record 24 of 24); the frozen design judged as release 1.1
view-eco-patch,2026-12-24,0343e44,ECO,,,,,,,eco/view/cones.py: 45 registers added; 46 inputs rewired; 194 gates copied; eco_1_patch: 240 cells added; 47 removed; 0 moved; sign-off frozen check 7 of 7 with the exceptions; view-rebuild's ECO gave the same four stage files as hold-4's (eco/view/stage_checksums.py)
view-eco-route1,2026-12-24,df378e0,ECO route,,,,,337,,438 touched nets rerouted among ordinary routed nets: detailed router stopped on DRT-1231 (u_registers.regularization[11]_reg/SE; a net the patch did not touch)
view-eco-route2,2026-12-24,8377113,ECO route,,,,,329,,as view-eco-route1 with a free site beside every new cell: the same DRT-1231
view-eco-route3,2026-12-24,4bbc753,ECO route,,,,,,,untouched nets held as special nets: DRT-0218 on the held nets' guides
view-eco-route4,2026-12-24,0343e44,ECO route,,,,,7,,held nets without guides: 755 violations after the 0th pass; 7 from the 6th to the 12th; then a segmentation fault in dbITerm::setAccessPoint
view-eco-route5,2026-12-24,3183a99,ECO route,,,,,376,,held nets with pin access computed first and routing without its own pin access: 1807 violations after the 0th pass; 376 after the 1st; then the same DRT-1231 on u_registers.regularization[11]_reg/SE
bench-mends,2026-12-25,4fa7133,bench,,,,,,,signoff run --only lock/design/bench with the four new directed runs (start_enable; start_group; group_fabric_reset; ready_reset): 16 of 16 bench items on rtl/; 12 of 16 on the RTL before the mends (3a1833d with its rtl.patch); exactly the four new runs fail there
unit-1.2,2026-12-25,c846171,unit,,,,,,,make unit on release 1.2 with the updated unit benches: top 3 of 3; backend 5 of 5; boxsum 10 of 10; solve 42176 of 42176; planted faults of each mend fail their checks
formal-1,2026-12-25,a35f208,formal,,,,,,,make formal: k-induction proof of the reducer's commit invariant PASS at depth 1 (survivor 110 equivalent given the size held while a stripe is active); cover PASS; fails on a copy in which committed is never set
drain-bound,2026-12-25,590fb44,bench,,,,,,,bench measures the wait of a start word behind a drain with an update pending: 17 starts checked; largest 1523 of 1528 cycles at width 64 (5.5 passes plus 120 cycles); fails with an allowance of 100 cycles
r12-1,2026-12-25,db39ad7,final,5.3,0,-0.2,0,,10338,first build of release 1.2 (clean clone; empty build folder; THREADS=8; 92 min): die sized to 461 rows (257.58 x 128.79 um); after the global-route repair SS -38.7 ps and FF hold +3.3 ps; 0 router violations; ECO 315 to SLVT and 14 slower; flow's final SS hold -0.2 ps on an SRAM-launched path
r12-1-signoff,2026-12-25,0cd7138,sign-off,5.4,0,-0.2,0,0,10338,make signoff --record in r12-1's clone: own checks pass but the reset X-check and its test (release 1.1's ID and flop name); SIGNOFF FAIL 26 passed: goals die_area_um2 33174 > 33100; hold SS -0.16 ps u_history_lo rd_out[124] to u_boxsum.u_history.word[124]; rebuilt (release 1.1's views); power 69.12 mW
r12-2,2026-12-25,65190bd,final,8.5,0,2.0,0,,10422,release build (clean clone; empty build folder; THREADS=8; 88 min): CORE_ROWS 460 (die 257.04 x 128.52 um; 53.17%); SRAM_HOLD_EARLY_DERATE 0.80; 478 hold buffers on global routes; after that repair SS -20.0 ps and SS/FF hold +12.4/+5.4 ps; 0 router violations in 38.6 min (27.9 GB peak); ECO 112 to SLVT and 13 slower; final SS +8.5 ps; hold SS +9.6 TT +8.3 FF +2.0 ps
r12-2-record,2026-12-25,27899f0,sign-off,8.5,0,2.0,0,0,10422,make signoff SIGNOFF_ARGS=--record in r12-2's clone: every own check passes (hold buffers 1719; 10422.0 um2; SRAM lead at FF 64.3 ps); SIGNOFF FAIL 28 passed: only rebuilt (the committed views were release 1.1's); goals 7 of 7 (power 69.23 mW); views and record committed as 3c4ab60
r12-3,2026-12-25,6688960,final,8.5,0,2.0,0,,10422,second clean clone with an empty build folder at THREADS=8 (flow inputs of 65190bd); detailed routing held while r12-2's ran; make stage-checksums against r12-2: 22 of 22 stage files equal (1_synth.v to 6_final.gds and the four views)
release-1.2,2026-12-25,3c4ab60,sign-off,8.5,0,2.0,0,0,10422,r12-3's clone brought to 3c4ab60: make signoff SIGNOFF_ARGS=--release; every own check passes; SIGNOFF PASS with the release bars (30 passed; rebuilt 4 of 4; goals 7 of 7; record 24 of 24); runs/handoff-excerpts.txt from this run
ci-1.2,2026-12-25,eef0ce4,CI,,,,,,,CI rehearsal of .ci/run in a clean clone with an empty HOME: passed in 17 min 47 s (bench; coverage; mutants; unit benches; reducer proof; flow through placement; early sign-off; own checks and their fault tests); 2dc85ee passed in 20 min 30 s beside two layout builds
ci-1.2a,2026-12-25,5564b41,CI,,,,,,,CI rehearsal of .ci/run in a clean clone with an empty HOME: passed in 24 min 51 s; 688e475 passed in 19 min 1 s; the design and flow inputs are those of eef0ce4
