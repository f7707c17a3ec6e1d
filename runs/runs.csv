run,netlist,stage reached,WNS core_clk (ps),WNS mc_clk (ps),TNS (ps),hold WNS (ps),overflow,DRC,area (um2),record
place-1,"65,213 cells, 24,459 flops",3_pdn (stage check failed),,,,,,,,place-1.rst
place-2,"65,191 cells, 24,480 flops",6_place,62.9,174.0,0,-9.5,0,,"22,903",place-2.rst
place-3,"65,191 cells, 24,480 flops",6_place,63.6,175.1,0,-9.6,0,,"22,903",place-3.rst
place-4,"65,155 cells, 24,483 flops",6_place,47.9,302.7,0,-9.4,0,,"22,869",
place-5,"61,396 cells, 23,385 flops, RUN_WIDTH 4",6_place,66.7,74.1,0,,0,,"22,357",place-5.rst
route-1,"65,155 cells, 24,483 flops",10_finish (GDS),61.1,339.9,0,5.1,"152 tracks into the 25% reserve, 0 past the tracks",0,"23,559",route-1.rst
route-2,"65,155 cells, 24,483 flops",10_finish (GDS),52.0,333.3,0,7.1,"132 tracks into the 25% reserve, 0 past the tracks",0,"23,542",route-2.rst
route-3,"61,396 cells, 23,385 flops, RUN_WIDTH 4",10_finish (GDS),59.5,224.9,0,2.8,"144 tracks into the 25% reserve, 0 past the tracks",0,"22,953",route-3.rst
route-4,"61,396 cells, 23,385 flops, RUN_WIDTH 4",whole sign-off (SIGNOFF OPEN: mutants),58.7,208.4,0,6.0,"153 tracks into the 25% reserve, 0 past the tracks",0,"22,926",route-4.rst
route-5,"61,418 cells, 23,385 flops, RUN_WIDTH 4","10_finish, fitted wire values (check-margins failed)",50.1,360.0,0,5.4,"92 tracks into the 25% reserve, 0 past the tracks",0,"22,991",route-5.rst
route-6,"61,327 cells, 23,385 flops, RUN_WIDTH 4","10_finish, margins of route-5 (sign-off slack and electrical pass)",64.3,354.4,0,4.6,"89 tracks into the 25% reserve, 0 past the tracks",0,"22,993",route-6.rst
signoff-1,"61,327 cells, 23,385 flops, RUN_WIDTH 4","whole sign-off and own checks from a clean checkout of a72c6a5 (SIGNOFF PASS), layout of route-6",64.3,354.4,0,4.6,"89 tracks into the 25% reserve, 0 past the tracks",0,"22,993",signoff-1.rst
eco1-1,"1.1 ECO on the signoff-1 layout: whole cones copied, 857 cells added, 836 removed","eco1 2_finish, three repair rounds",57.4,23.6,0,4.8,not kept,0,not kept,eco1-1.rst
eco1-2,"1.1 ECO: whole cones with weighted placement, 827 cells added, 836 removed","eco1 2_finish (sign-off goal nets_rerouted missed: 3,019)",57.4,354.7,0,5.0,not kept,0,not kept,eco1-2.rst
eco1-3,"1.1 ECO: five pins rewired, 2 cells added, none removed","eco1 2_finish, whole sign-off of sge-eco1 (all pass but the first record)",64.3,354.4,0,4.6,"incremental, 7 nets",0,"22,994",eco1-3.rst
signoff-2,"1.0: 61,327 cells; 1.1: 61,349 cells, ECO of 2 cells",whole sign-off of sge and sge-eco1 and own checks on the ECO layout from a clean checkout of 9cd6e7c (SIGNOFF PASS both),64.3,354.4,0,4.6,"1.0 as signoff-1; ECO incremental, 7 nets",0,"22,994",signoff-2.rst
grade-1,"1.1 layout of signoff-2, read at core_clk 800 ps and mc_clk 1,000 ps","timing of the signed-off layout at the DDR5-8000 clocks (make grade-timing), no stage rerun",-45.1,139.9,-550.6,4.5,as signoff-2,as signoff-2,"22,994",grade-1.rst
grade-2,"DDR5-8000 grade: 1.1 netlist (61,349 cells) laid out at 800/1,000 ps, pins by the pin placer","10_finish, whole sign-off of sge_ddr5_8000 (failed frozen pins and pin order, and record)",49.9,,0,6.7,,0,,grade-2.rst
grade-3,"DDR5-8000 grade: as grade-2, pins of release 1.1 kept","10_finish, whole sign-off of sge_ddr5_8000 and own checks",64.2,105.7,0,6.4,69 tracks of the reserve in 116 gcells,0,"23,035",grade-3.rst
signoff-3,1.0 and 1.1 as signoff-2; DDR5-8000 grade as grade-3,"whole sign-off of sge, sge-eco1 and sge_ddr5_8000 and own checks on the 1.1 and grade layouts from a clean checkout of 755fcde (SIGNOFF PASS all three; grade own check check-xprop FAILED, listed)",61.9,104.3,0,6.4,grade as grade-3,0,"23,035",signoff-3.rst
xprop-1,"release 1.1, grade and 1.3 netlists","four-state reset check across the clock phases and the gate-level counterexample (1.1 and grade fail, 1.3 passes)",,,,,,,,xprop-1.rst
eco2-1,"release 1.3, DDR5-6400: 1.1 final layout with 14 cells added, 16 removed","2_finish, whole sign-off of sge-eco2 (mutants 25 of 30, listed) and own checks",64.3,354.4,0,4.6,"incremental, 75 nets",0,"as 1.1, 14 cells more",eco2-1.rst
grade-eco2-1,"release 1.3, DDR5-8000: grade final layout with 14 cells added, 19 removed","2_finish, whole sign-off of sge_ddr5_8000-eco2 (mutants 25 of 30, listed) and own checks",63.0,104.3,0,6.4,"incremental, 79 nets",0,"as the grade, 14 cells more",eco2-1.rst
drain-1,"release 1.1 and 1.3 RTL, 1.3 final netlist","bench: ready edge after a core reset drain with an early RLAST (design right, interface and 1.3 bench corrected)",,,,,,,,drain-1.rst
eco2-2,"release 1.3, both parts: layouts of eco2-1","whole sign-off of sge-eco2 and sge_ddr5_8000-eco2 with the bench of cb19713 (SIGNOFF PASS both, mutants 26 of 30)",64.3 / 63.0,354.4 / 104.3,0,4.6 / 6.4,as eco2-1,0,as eco2-1,eco2-2.rst
signoff-4,"five levels: 1.0, 1.1, grade as signoff-3; 1.3 as eco2-1","make signoff from a clean checkout of 8c30c82 (SIGNOFF PASS sge, sge-eco1, sge_ddr5_8000; OPEN sge-eco2; FAIL sge_ddr5_8000-eco2, design description not built)",64.3 / 63.0,354.4 / 104.3,0,4.6 / 6.4,as eco2-1,0,as eco2-1,signoff-4.rst
signoff-5,"five levels, final DEFs as signoff-4","make signoff --release from a clean checkout of cc33ee5 (SIGNOFF PASS at all five levels; own checks pass on both 1.3 parts, check-xprop FAILED on 1.1 and grade, listed)",64.3 / 63.0,354.4 / 104.3,0,4.6 / 6.4,as eco2-1,0,as eco2-1,signoff-5.rst
compact-1,"release 1.3 synthesis, compact die 35,113 um2, return FIFO in an east column","10_finish; every region under 65% at placement; own checks pass, check-liberty fails by 2.4 ps at m_axi_rdata[230] (107 um port wire); sign-off stopped after coverage, all passed",100.5,325.1,0,1.9,0,0,"22,989",compact-1.rst
compact-2,as compact-1,10_finish with port buffers kept from repair; check-liberty still fails by 2.4 ps (synthesis's buffer kept at its register),107.4,265.2,0,5.3,0,0,,compact-2.rst
compact-3,as compact-1,"10_finish with port buffers set at their pins; check-liberty within 2 ps; some pins one track apart; sign-off stopped after lvs, all passed",65.8,280.5,0,4.8,0,0,,compact-3.rst
compact-4,as compact-1,"whole sign-off with --record: SIGNOFF PASS sge_compact, 29 passed; every own check and check-liberty pass; pins two tracks apart",84.4,286.4,0,5.5,0,0,"22,982",compact-4.rst
signoff-6,"six levels: releases 1.0 to 1.3 as signoff-5, the compact as compact-4","make signoff --release from a clean checkout of e1674ce (SIGNOFF PASS at all six levels; own checks pass on both 1.3 parts and the compact, check-xprop FAILED on 1.1 and grade, listed)",64.3 / 63.0 / 84.4,354.4 / 104.3 / 286.4,0,4.6 / 6.4 / 5.5,as eco2-1 and compact-4,0,as eco2-1 and compact-4,signoff-6.rst
xprop-2,"release 1.0 final netlist (build of the signoff-1 DEF), release 1.1 final again","four-state reset check across the clock phases at 909 / 1,250 ps (1.0 fails 21 of 66, the same runs as 1.1; not signed off, listed)",,,,,,,,xprop-2.rst
eco3-1,"compact-4's final layout with 70 spare groups (1,750 cells, 198.0 um2)","2_finish: every start wire held, 0 markers; whole sign-off with --record: 28 passed, goals failed on nets_rerouted 280 (the new tie nets), goal rewritten to the nets beyond them (0); every own check, spare and floorplan check, check-liberty and abstract pass",84.4,286.4,0,5.5,0,0,"23,180",eco3-1.rst
signoff-7,"seven levels: releases 1.0 to 1.4 as signoff-6, the spares as eco3-1","make signoff --release from a clean checkout of 359dca2 (SIGNOFF PASS at six levels; sge_compact-eco3 failed only record, a figure row missing; own checks pass on both 1.3 parts, the compact and its spares; check-xprop FAILED on 1.0, 1.1 and grade, listed); sge_compact-eco3 run again in that build at ad836be",64.3 / 63.0 / 84.4 / 84.4,354.4 / 104.3 / 286.4 / 286.4,0,4.6 / 6.4 / 5.5 / 5.5,"as eco2-1, compact-4 and eco3-1",0,"as eco2-1, compact-4 and eco3-1",signoff-7.rst
signoff-8,"seven levels: releases 1.0 to 1.4 as signoff-6, the spares as eco3-1","make signoff --release -j 6 from a clean checkout of fa8195c (SIGNOFF PASS at all seven levels; own checks pass on both 1.3 parts, the compact and its spares with views built; check-xprop FAILED on 1.0, 1.1 and grade, listed)",64.3 / 63.0 / 84.4 / 84.4,354.4 / 104.3 / 286.4 / 286.4,0,4.6 / 6.4 / 5.5 / 5.5,"as eco2-1, compact-4 and eco3-1",0,"as eco2-1, compact-4 and eco3-1",signoff-8.rst
eco4-1,"eco3-1's final layout with 10 spare cells of 2 groups connected (23 nets routed, no cell added or moved)","2_finish: every other wire held, 0 markers, no M1 wire; whole sign-off with --record: 28 passed, goals failed on nets_rerouted 23 against a stale bound of 21, passed with 23; every own check, spare, floorplan and equivalence check, check-liberty and abstract pass",84.4,286.3,0,5.5,0,0,"23,180",eco4-1.rst
signoff-9,"eight levels: releases 1.0 to 1.5 as signoff-8, the fix as eco4-1","make signoff --release from a clean checkout of b91aff7 with the default 6 threads a run (SIGNOFF PASS at all eight levels; own checks pass on both 1.3 parts, the compact, its spares and its fix with views built; check-xprop FAILED on 1.0, 1.1 and grade, listed)",64.3 / 63.0 / 84.4 / 84.4 / 84.4,354.4 / 104.3 / 286.4 / 286.4 / 286.3,0,4.6 / 6.4 / 5.5 / 5.5 / 5.5,"as eco2-1, compact-4, eco3-1 and eco4-1",0,"as eco2-1, compact-4, eco3-1 and eco4-1",signoff-9.rst
