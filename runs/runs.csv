run,date,level,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,router DRC,cell area (um2),notes
lane-place-1,2026-12-21,ina_lane,placement,-108,,,0,,,"no setup repair at placement: ctl_ inputs miss their 380 ps budget"
lane-place-2,2026-12-21,ina_lane,placement,24.8,0.0,-8.7,0,,2861.6,"setup repair at placement; hold on ideal clocks; 94.176 x 85.320 um at 62.8% start"
engine-place-1,2026-12-21,ina_engine,placement,-250,,,,,,"spine 50 um wide, about 75% full, spilled into the strips"
engine-place-2,2026-12-21,ina_engine,placement,-197.5,-18123.3,18.5,0,,6193.9,"spine sized at 55%, default synthesis: table bypass short"
engine-place-3,2026-12-21,ina_engine,placement,11.9,0.0,21.8,0,,6219.8,"high-effort synthesis for speed"
engine-place-4,2026-12-21,ina_engine,placement,-9.7,-14.3,19.8,0,,6154.6,"job masks in one register each; 29,952 cells synthesized"
lane-route-1,2026-12-21,ina_lane,GDS,8.8,0.0,10.2,0,0,3195.3,"stitched, tree with bounded skew, hold repaired before and after detailed routing; hold buffers 8.83% of cell area"
lane-route-2,2026-12-21,ina_lane,detailed route,,,,,5,,"trial: minimum input delay of 10 ps on in_slice and 25 ps on ctl_; detailed route left 5 violations and shorts, not kept"
engine-cts-1,2026-12-21,ina_engine,clock tree,-294.7,-8211.8,5.4,,,,"scripted H-tree on the placed partition views, which carry no partition insertion yet"
engine-place-5,2026-12-21,ina_engine,placement,-48.7,-1946.4,20.7,0,,6166.0,"routed partition views carry the partition insertion against the top's ideal clock; false path on setup of the chain links"
engine-grt-1,2026-12-21,ina_engine,global route,-239.7,-7024,0.4,0,,,"setup of the 48 chain links between partitions (scan_out leaves a lock-up latch); refused at the -15 ps gate"
engine-route-1,2026-12-21,ina_engine,detailed route,-1.5,-1.5,7.6,0,0,7519.2,"H-tree spread 2.1 ps, top skew 21.4 ps, flat skew about 36 ps, insertion 508 ps at SS; global route -29.6 ps under a -32 ps gate"
lane-route-3,2026-12-21,ina_lane,GDS,10.7,0.0,9.9,0,0,3072.4,"hold repair may use the HB delay cells, router seed 2; hold buffers 5.26% of cell area"
lane-route-4,2026-12-21,ina_lane,GDS,17.7,0.0,11.3,0,0,3075.2,"as lane-route-3 with the buffers that hold repair left without a load removed (3); sign-off PASS"
lane-signoff-1,2026-12-21,ina_lane,sign-off,18.8,0.0,10.2,,0,3075.2,"whole run on lane-route-4: SIGNOFF PASS, 48.44 mW, drop 0.28%"
engine-route-2,2026-12-21,ina_engine,GDS,9.9,0.0,3.9,0,0,7314.5,"spine chains stitched (16-20), HB delay cells for hold, H-tree nets renamed; tap spread 10.2 ps, skew 33.5 ps, insertion 519 ps at SS; hold buffers 3.57%"
engine-signoff-1,2026-12-21,ina_engine,sign-off,,,,,0,,"whole run on engine-route-2: structure, electrical, shift hold from scan_in[20] and ir (14.9% VDD, 24.3% VSS) failed; stopped in the constraint audit after 90 min"
flat-timing-1,2026-12-21,ina_engine,flat timing,-11.2,-21.9,-9.6,,,,"engine-route-1 with lane-route-1 timed flat: port paths miss against the mean over every register (setup at SS func, hold at FF func); skew 29.7 ps, insertion 520.3 ps at SS"
flat-timing-2,2026-12-21,ina_engine,flat timing,6.2,0.0,-35.8,,,,"engine-route-2 with lane-route-4 timed flat: func passes at SS and FF; shift hold misses from scan_in[20] (buffer removed by repair, hold cut in func); skew 39.9 ps, insertion 329.5 ps at FF"
power-idle-1,2026-12-21,ina_engine,power,,,,,,,"routed top of about 15:57 with lane-route-3: idle 11.91% of full-load standard-cell power (31.9 of 268.1 mW at TT), enabled with no pass 83.86%"
engine-grt-2,2026-12-21,ina_engine,global route,-37.5,-139.9,-0.0,0,,,"hold kept on every scan input in functional mode: 264 hold cells after the tree, control paths to the outer partitions -37.5 ps; refused at the -32 ps gate"
engine-route-3,2026-12-21,ina_engine,GDS,10.9,0.0,3.8,0,0,7199.7,"hold kept on the spine's scan inputs only, input buffers kept, M8 and M9 2.0 um at 10.8 um; tap spread 15.8 ps at SS misses 15 ps"
engine-route-4,2026-12-21,ina_engine,GDS,3.3,0.0,3.8,0,0,7199.7,"spine tap trimmed on the extracted wires (tap buffer and gate stand-in resized); tap spread 6.2 ps, skew 29.1 ps, insertion 513.7 ps at SS"
engine-signoff-2,2026-12-21,ina_engine,sign-off,,,3.7,,0,,"whole run on engine-route-4: every finished check passes but ir (3.03% VDD, 5.85% VSS); the constraint audit (clocks, sdc, constrained, exceptions) covered 611 of 8,357 ports in 50 min and was stopped"
flat-timing-3,2026-12-21,ina_engine,flat timing,7.1,0.0,3.8,,,,"engine-route-4 with lane-route-4 timed flat: 64 of 64 checks pass; skew 33.4 ps and insertion 522.4 ps at SS, 40.7 ps and 329.8 ps at FF"
power-idle-2,2026-12-21,ina_engine,power,,,,,,,"engine-route-4 with lane-route-4: idle 10.98% of full-load standard-cell power (29.0 of 264.4 mW at TT), enabled with no pass 83.96%"
lane-route-5,2026-12-21,ina_lane,GDS,19.0,0.0,9.8,0,0,3066.3,"reshaped to 10 um strips: 77.760 x 103.140 um at 62.9% start; placed setup +31.1 ps, first-route overflow 1,858 tracks cleared to 0"
engine-ir-2,2026-12-21,ina_engine,placement,,,,,,,"grid trials on the placed top with the drop analysis of the sign-off script: new grid 1.93% VDD and 1.20% VSS; pairs 1.5 um off the mid-height 2.04% and 2.48%"
engine-route-5,2026-12-21,ina_engine,GDS,9.9,0.0,7.0,0,0,7868.3,"734.400 x 124.740 um, new grid, ECO stage: FF hold -11.0 to +7.0 ps, spine outputs held 30 ps more (100 buffers); tap spread 6.4 ps, flat 64 of 64, skew 25.6 ps and insertion 512.5 ps at SS"
engine-signoff-3,2026-12-21,ina_engine,sign-off,,,,,0,,"whole run on engine-route-5: every finished check passes, ir 1.10% VDD and 1.39% VSS (failed only on its stale pending row); the constraint audit covered about 16 ports a minute and was stopped"
power-idle-3,2026-12-21,ina_engine,power,,,,,,,"engine-route-5 with lane-route-5: idle 12.08% of full-load standard-cell power (33.1 of 273.9 mW at TT), enabled with no pass 84.15%"
release-1.0,2026-12-22,ina_engine,sign-off,,,,,0,,"make signoff from a clean clone of 20e8da4: layouts byte-identical, ina_lane SIGNOFF PASS, the top passes every finished check and was stopped in the constraint audit; --release: ina_lane SIGNOFF PASS"
grade-gap-1,2026-12-22,ina_engine,timing only,,,,,,,"release 1.0's routed layouts (lane-route-5, engine-route-5) timed at the grade's 571.4 ps without a new layout: setup fails in every class of the plan's table, down to -58.7 ps flat (occupancy read), fold loop -49.6 ps at 3,928 endpoints; hold passes at FF"
grade-route-1,2026-12-22,ina_lane,GDS,8.7,0.0,9.9,,0,3122.0,"GRADE=1750, the grade's partition (try 4): 77.76 x 103.14 um at 380 rows, ctl_ port buffers after the tree, no clock moves in repair, SLVT 3.76% of cells; skew 22.2 ps and insertion 230.9 ps at SS"
grade-route-1,2026-12-22,ina_engine,GDS,3.0,,4.9,,0,7255.6,"GRADE=1750, the grade's top (try 4): 734.400 x 124.740 um, spine width fixed at 61.344 um, ECO stage with a 5 ps setup margin on the routed repair; flat 64 of 64, tap spread 3.3 ps, SLVT 15.41% of cells"
grade-signoff-1,2026-12-22,ina_lane,sign-off,14.2,,8.4,,0,3122,"ina_lane_1750 whole run on grade-route-1 with --record: SIGNOFF PASS, 54.8 mW, drop 0.57% VDD; the grade top's 15 checks other than audit, drc, ir and function passed in an --only run (setup +0.5 ps, hold +5.0 ps, 480.1 mW)"
power-idle-1750,2026-12-22,ina_engine,power,,,,,,,"grade-route-1 at 571 ps: idle 11.77% of full-load standard-cell power (36.0 of 306.3 mW at TT), enabled with no pass 83.94%"
grade-clock-1,2026-12-22,ina_lane,GDS,18.0,0.0,10.1,,0,,"drop-in clock rule, three attempts: a 10 ps skew limit gave the same tree; a post-route upsizing probe made the latest register 14.6 ps later; leaves of 25 registers (LANE_CTS_CLUSTER=25, figures here) cut the skew from 22.2 to 14.9 ps but left the insertion 9 ps under 1.0's, and the top's port registers moved -19.3 to -2.8 ps at SS; not adopted"
release-1.1,2026-12-22,ina_engine,sign-off,0.5,,5.0,,0,7255.6,"make signoff GRADE=1750 SIGNOFF_ARGS=--release from a clean clone of 6ff5b4f: layouts byte-identical, ina_lane_1750 SIGNOFF PASS, ina_engine_1750 FAIL on the four audit checks alone (time-out after 2,282 func and 2,458 shift ports), 16 of 16 steps; make signoff of 1.0 from c7ae37f: 11 of 11 steps, top OPEN on the audit alone"
eco1-route-1,2026-12-23,ina_engine,GDS,9.6,0.0,6.8,,0,7894.0,"ECO 1 on release 1.0's routed top: 322 cells added, 59 removed, 0 moved; 128 counter bits keep their cones behind one AND gate each; changed logic setup +16.6 ps (1.0 +40.0), hold +10.1 ps at FF; routed netlist equivalent to the patched RTL; frozen check passes with 16 changed nets routed again below M6 listed"
eco1-signoff-1,2026-12-23,ina_engine,sign-off,15.7,,6.9,,0,7893.3,"ina_engine_eco1 whole run with --record on eco1-route-1: 25 passed, design failed on the bench's first form (probes bound inside the design, since moved to make eco1-copy-coverage), the four audit checks open at their time-out; the bench of 5153da2 passes design, bench, coverage and mutants (29 of 30, 19 of 20); project checks with ECO=1 all pass"
release-1.2,2026-12-23,ina_engine,sign-off,15.7,,6.9,,0,7893.3,"make signoff ECO=1 SIGNOFF_ARGS=--release from a clean clone of 3498b3e: 19 of 19 steps; 1.0 and the ECO byte for byte; ina_lane SIGNOFF PASS; ina_engine_eco1 FAIL on the four audit checks alone (27 passed, frozen and goals included); handoff ECO=1 18 files"
spare-place-1,2026-12-23,ina_lane,GDS,8.6,0.0,9.7,,0,3103.4,"release 1.3 spare stage: 32 clusters, 384 cells, worst reach 14.74 um, share 1.43%; chains of 635; grid radius up to the reach, since a 15 um lattice covers only at 15 um (40 clusters at 14 um)"
spare-place-1,2026-12-23,ina_engine,GDS,13.9,0.0,7.5,,0,7858.3,"release 1.3 spare stage: 57 clusters (47 on the grid, 10 added after legalization), 741 cells, 114 flops, worst reach 14.88 um, share 1.27%; a grid 1 um under the reach gave 71 clusters"
spare-clock-1,2026-12-23,ina_engine,GDS,13.9,0.0,7.5,,0,7858.3,"arrival match after routing: partition from 5.4 to 1.7 ps of 1.0 (root chain sized, leaves of 25); top pipe_clk mean +3.3 ps at SS, fabric_clk +8.9 ps; four attempts on fabric_clk missed (sizes with skip or delay cell, branch split twice, leaf sizes); rule open"
spare-route-1,2026-12-23,ina_engine,GDS,13.9,0.0,7.5,,0,7858.3,"release 1.3 both levels routed: partition setup +8.6 ps, hold +9.7 ps; top +13.9 ps, +7.5 ps; flat 64 of 64; drop-in 8,357 pins equal; equivalent; scan 21 chains; idle 12.16%; Liberty 372 of 372 within 4.70 ps"
spare-signoff-1,2026-12-23,ina_engine,sign-off,17.5,,7.9,,0,7858.3,"ina_lane_spare whole with --record: SIGNOFF PASS, 28 passed; ina_engine_spare --record on every check but the four audit checks: 26 passed, frozen, equiv, rtl, levels and goals among them, 433.2 mW, drop 1.39%; project checks on 1.3 pass but the clock comparison with 1.0 (open)"
release-1.3,2026-12-23,ina_engine,sign-off,17.5,,7.9,,0,7858.3,"make signoff SPARE=1 SIGNOFF_ARGS=--release from a clean clone of 4a9408d: 21 of 21 steps, 96 min; 1.3's layouts as in spare-route-1, 1.0 rebuilt byte for byte, and 1.1 and 1.2 in the same clone after it; ina_lane_spare SIGNOFF PASS; ina_engine_spare FAIL on the four audit checks alone (26 passed); handoff SPARE=1 20 files"
audit-retry-1,2026-12-23,ina_engine,sign-off,,,,,,,"clocks, sdc, constrained and exceptions run again with signoff 1.6d on the four tops (ina_engine, _1750, _eco1, _spare): each timed out at 60 minutes again, after 2,569 to 2,798 ports in func and 2,664 to 2,836 in shift of 8,357, none reaching the pass after the exceptions"
repair-route-1,2026-12-24,ina_engine,ECO,14.1,0.0,5.3,0,0,7926.0,"release 1.4's top from synthesis of the repaired RTL with 1.3's settings; partition equal to 1.3's sums; flat 64 of 64; the arrival match's first run overlapped the H-tree root with a neighbour (fixed cell not legalized), fixed in match_arrivals.tcl; drop-in clock rule open (115 of 122 spine pipe_clk port registers up to +14.4 ps at SS)"
repair-faults-1,2026-12-24,ina_engine,function,,,,,,,"make repair-faults REPAIR=1: 12 of 12 runs with their required verdict, each fault's test failing on 1.3's function and passing on the repaired RTL"
repair-signoff-1,2026-12-24,ina_engine,sign-off,6.7,,5.9,,0,7926.0,"ina_lane_repair whole with --record: SIGNOFF PASS, 28 passed; ina_engine_repair --record on every check but the four audit checks: 26 passed, frozen, equiv, rtl, levels and goals among them, 433.3 mW, drop 1.42%"
release-1.4,2026-12-24,ina_engine,sign-off,6.7,,5.9,,0,7926.0,"make signoff REPAIR=1 SIGNOFF_ARGS=--release from a clean clone of 0e513ca: 24 of 24 steps, about 108 min; layouts equal to repair-route-1 and the partition to 1.3's; ina_lane_repair SIGNOFF PASS; ina_engine_repair FAIL on the four audit checks alone (27 passed; audit 2,640 and 2,920 of 8,357 ports); handoff REPAIR=1 20 files"
