run,level,stage reached,WNS cclk (ns),WNS rclk (ns),TNS (ns),hold (ns),overflow,DRC,area,notes
lane_place_1,cid_lane,placement (ideal clocks),+0.347,+1.578,0.000,+0.126,0 (global route),not run,"1021.92 x 1000 um, 11,658 placed",PI_COUNT 4; aln_member input delay over the crossing bound before the SDC fix (-1.074)
lane_place_pi6,cid_lane,placement (ideal clocks),+0.347,+1.576,0.000,,,not run,"1116.96 x 1000 um, 13,975 placed",PI_COUNT 6 (scratch package)
lane_place_pi7,cid_lane,placement (ideal clocks),+0.257,+1.580,0.000,,,not run,"1170.72 x 1000 um, 15,177 placed",PI_COUNT 7 (scratch package)
lane_place_pi8,cid_lane,placement (ideal clocks),+0.350,+1.582,0.000,,,not run,"1214.88 x 1000 um, 16,401 placed",PI_COUNT 8 (scratch package)
lane_place_2,cid_lane,placement (ideal clocks),+0.344,+1.582,0.000,,,not run,"1181.76 x 1000 um, 15,364 placed",PI_COUNT 7 in the package; abstract rebuilt from this run
top_place_1,cid_top,placement (ideal clocks),+0.875,+1.558,0.000,-0.547,,not run,"5386.08 x 1077.30 um die, region 504.96 x 1000 um at 49.8% (57.7% with band cells), 11,292 top cells",lane abstract with PI_COUNT 7; aln_member bound cclk to rclkN; shift reset budget 8 ns; aligner and decoder groups
top_gr_1,cid_top,global route (old lane pins),+0.511,,0.000,+0.102,"1,792 gcell areas (south band, x 1.0 to 4.2 mm)",not run,"5386.08 x 1077.30 um die, region 549.12 x 1000 um at 55.1% after global placement",csr_/evt_ on the lane's south edge; band report confirms the pin move (R13)
top_gr_2,cid_top,global route (new lane pins),+0.827,,0.000,+0.100,"1,881 to 0 gcell areas over six runs",not run,region 548.64 x 1000 um at 55.3%,"layer adjustments 0.65/0.5/0.15 overflowed the lane 0 to 1 channel and the south band; 0 outside the region's rows, region cut by Metal2 and Metal3 only"
top_route_1,cid_top,"routed, flat timing",+0.207,+1.388,0.000,+0.088,0,0 (router),"5385.12 x 1077.30 um die, region 558.24 x 1000 um at 54.7% after global placement (57.5% routed), 15,298 top cells","lane run 2 views; rate meters grouped (rate_gray skew 1.51 to 0.70 ns); cclk 1.67 ns insertion, 0.46 ns skew over the strip"
lane_route_1,cid_lane,"routed, extracted; sign-off stopped in DRC and mutants",+0.423,+1.288,0.000,+0.081,0 (one gcell edge at capacity),0 (router),"1180.80 x 1000 um, 627,235 um2 (55%)",new pin plan; sign-off +0.440 setup and +0.111 hold in func; shift recovery -0.626 through the reset bypass; no port buffers
lane_route_2,cid_lane,"routed, extracted; sign-off stopped in DRC and mutants",+0.306,+1.230,0.000,+0.097,0,0 (router),"1180.80 x 1000 um, 627,607 um2 (55%)",port buffers; sign-off shift setup -1.491 (rclk_rst_n to the falling-edge port_open_q) and shift hold -0.006 (9 crossing data pins)
lane_route_3,cid_lane,"routed, extracted; sign-off layout checks all passed",+0.306,+1.219,0.000,+0.097,0,0 (router and sign-off DRC),"1180.80 x 1000 um, 629,037 um2 (55%), 16,756 cells",rebuilt from the committed files; input port buffers buf_4 and kept; sign-off setup +0.349 and hold +0.088 over both modes and corners; record check had no baseline
top_route_2,cid_top,"routed, extracted, flat timing; sign-off layout checks",+0.580,+0.981,0.000,+0.034,0,0 (router),"5385.12 x 1077.30 um die, region 558.72 x 1000 um at 54.3% placed (57.1% routed), 15,813 top cells",flat figures; counter memory output registers in a strip of their own (A_DOUT[56] had 82.5 fF against 64); crossing entries for the lanes' synchronizers; lane input buffers buf_4 for antennas; reset tree planned from placement; rate_gray synchronizers in rows facing each lane
lane_route_4,cid_lane,"routed, extracted; full sign-off OPEN (mutants 24 of 30)",+0.337,+1.359,0.000,+0.088,0,0 (router and sign-off DRC),"1181.28 x 1000 um, 630,418 um2 (55%), 16,944 cells",register copy fix (R25); 27 sign-off checks passed; sign-off setup +0.346 and hold +0.079; built twice on two machines with the same results
top_route_3,cid_top,"routed, extracted, flat timing; full sign-off OPEN (lane level)",+1.149,+0.958,0.000,+0.067,0,0 (router and sign-off DRC),"5385.12 x 1077.30 um die, region 558.24 x 1000 um at 54.8% placed (56.2% routed), 15,150 top cells",lane_route_4 views; 29 sign-off checks passed with mutants 26 of 30; sign-off setup +1.079 and hold +0.044; flat figures
eco_1,"cid_lane, cid_top","ECO after detailed route; sign-off slack, electrical, routing, antenna, clocks passed at both levels, DRC and LVS at the lane",+0.346 / +1.079 (sign-off setup),,0.000,+0.101 / +0.101 (sign-off),0 (incremental),"0 (router), 0 (lane sign-off DRC)","6 and 15 hold buffers added","hold repaired on sign-off parasitics to the ECO margin of 0.1 ns: lane +0.079 to +0.101 (12 shift endpoints), top +0.044 to +0.101 (14 endpoints); setup unchanged; flat hold +0.067 to +0.099; lane / top figures"
extract_1,"cid_lane, cid_top","final views of the ECO layouts on sign-off parasitics; flat timing passed; sign-off slack, electrical, clocks passed at both levels, antenna and routing at the top",+0.936 (flat),+0.692 (flat),0.000,+0.066 (flat shift fast),"not rerun (layout of eco_1)","not rerun (layout of eco_1)",unchanged from eco_1,"flat figures on the kit-calibrated extraction that sign-off uses, against the flow's +1.149 / +0.958 / +0.084: cclk 1.28 to 1.80 ns with 0.39 ns skew, worst Gray-bus skew 0.876 ns; sign-off figures equal to eco_1; lane abstract still on the flow's extraction (on its own corner files the rebuilt top missed Gray-bus skew, 1.028 ns)"
release_1,cid_lane,"clean checkout to GDS with ECO; full sign-off PASS (30 checks), --release FAIL (mutants 25 of 30 by the top's bench alone)",+0.346 (sign-off),,0.000,+0.101 (sign-off),0,0 (router and sign-off DRC),"1181.28 x 1000 um, 630,461 um2 (55.02%), 16,950 cells",commit bb766ca; mutants 26 of 30 with the lane bench; coverage 96.8% / 94.7%; IR 0.061%; 11.44 mW
release_1,cid_top,"clean checkout to GDS with ECO, flat timing, hand-off views; full sign-off PASS (31 checks), --release FAIL (levels, on the lane's release verdict)",+0.936 (flat),+0.692 (flat),0.000,+0.066 (flat shift fast); +0.101 (sign-off),0,0 (router and sign-off DRC),"5385.12 x 1077.30 um die, region 54.8% placed, 15,165 top cells",commit bb766ca; sign-off setup +1.079; mutants 26 of 30; coverage 97.2% / 95.8%; IR 0.57%; 59.44 mW
lane_bench_1,cid_lane,"RTL function with the lane's own bench: lock, design, bench, coverage, mutants passed (lb_3)",,,,,,,,"cid_lane_tb, nine runs, 17.9 s; coverage 97.2% / 95.6%; mutants 26 of 30 and 20 of 20 (lb_1 25 of 30, lb_2 26 of 30 and 18 of 20); gate simulation 18 of 18 on the release_1 netlists"
gray_2,"cid_lane, cid_top","both levels to GDS with Gray buses built alike and kept out of repair, lane views on sign-off's extraction; flat timing passed; no sign-off run",+0.891 (flat),+0.854 (flat),0.000,+0.101 (flat fast),0 (top global route),0 (router),"lane 16,837 cells, top region 54.7% placed","worst Gray-bus skew 0.415 ns (lane 0's rate_gray) against 0.75; attempts: tier in the north band (20,000 then 1,504 gcells overflow), tier placed after global placement (726), tier before global placement (no overflow, aligner loop +0.129 ns), aln_ port cells buf_4 (+1.70 ns)"
release_2,cid_lane,"clean checkout to GDS with ECO; full sign-off PASS (30 checks), --release PASS (30 checks)",+0.328 (sign-off),,0.000,+0.104 (sign-off),0,0 (router and sign-off DRC),"1181.28 x 1000 um, 54.91% routed, 16,837 cells",commit 1f83fcc; mutants 26 of 30 and 20 of 20 by the lane's bench alone; coverage 97.2% / 95.6%; IR 0.063%; 15.25 mW
release_2,cid_top,"clean checkout to GDS with ECO, flat timing, hand-off views; full sign-off PASS (31 checks), --release PASS (31 checks)",+0.891 (flat),+0.854 (flat),0.000,+0.101 (flat fast); +0.101 (sign-off),0,0 (router and sign-off DRC),"5385.12 x 1077.30 um die, region 54.7% placed, 15,071 top cells",commit 1f83fcc; sign-off setup +0.892; mutants 26 of 30; coverage 97.2% / 95.8%; IR 0.47%; 74.58 mW; worst Gray-bus skew 0.415 ns
function_eco_1,cid_lane,"functional ECO of release 1.2 on release 1.1's routed lane, four plans; sign-off logic, timing and layout groups",+0.327 (sign-off),,0.000,+0.104 (sign-off),0,0 (router),"1181.28 x 1000 um, 16,883 cells","plan 1 equivalence FAIL on 8 hunt registers (rare nets matched by values); plan 2 fanout 124 violators; plan 3 495 cells added, setup +0.139; plan 4 substitution, 68 added and 28 removed, all checks of the three groups PASS"
release_3,cid_lane_eco,"clean checkout of release 1.2: release 1.1 rebuilt, functional ECO on its routed lane; full sign-off PASS (31 checks), --release PASS (31 checks); cid_lane of release 1.1 PASS (30)",+0.322 (sign-off),,0.000,+0.104 (sign-off),0,0 (router and sign-off DRC),"1181.28 x 1000 um, 16,878 cells","commit f290d64; 69 cells added, 28 removed, 0 resized, 0 moved, 251 nets routed again; LEF equal to release 1.1's; hunt loop +4.498 ns (+4.504 in 1.1); mutants 26 of 30 and 20 of 20; coverage 97.3% / 95.7%; 15.28 mW"
release_3,cid_top_eco,"clean checkout of release 1.2: top of release 1.1 with the ECO lane; full sign-off PASS (32 checks), --release PASS (32 checks); cid_top of release 1.1 PASS (31)",+0.891 (flat),+0.855 (flat),0.000,+0.101 (flat fast); +0.101 (sign-off),0,0 (router and sign-off DRC),"5385.12 x 1077.30 um die, top DEF equal to release 1.1's","commit f290d64; sign-off setup +0.892; mutants 26 of 30 and 14 of 20; coverage 97.2% / 95.8%; IR 0.47%; 74.72 mW; rclk skew 0.38 ns in each lane; worst Gray-bus skew 0.415 ns; .ci/run 721 s"
power_lane_1,cid_lane,"routed, ECO and sign-off power, slack and clocks (release 3.0's lane measures P1 to P6 in a scratch worktree)",+0.387 (sign-off),,0.000,+0.104 (sign-off),0,not run,"1181.28 x 1000 um, 53.73% at global placement","10.484 mW on the workload (15.27 in release 2.1): sequential 3.98, macro 3.11, clock 2.08, combinational 1.31 mW; cclk skew 0.11 ns in the lane"
power_top_1,cid_top,"routed, flat timing with the lane of power_lane_1 and the top's gates P7 to P9",+0.739 (flat),+0.781 (flat),0.000,+0.204 (flat),0,not run,"5385.12 x 1077.30 um die","flat timing FAIL: cclk over the strip 1.52 to 2.69 ns, skew 1.01 ns against 0.7; the top's own sinks 1.72 to 2.69 ns; worst cclk path from the counter engine into lane 0's event port; the top's gates withdrawn"
power_top_2,cid_top,"routed, flat timing, top RTL of release 2.1, repair setup margin 0.3 ns",+0.683 (flat),+0.581 (flat),0.000,+0.301 (flat),0,not run,"5385.12 x 1077.30 um die","cclk over the strip 1.42 to 1.98 ns, skew 0.41 ns; rclk 1.15 to 1.45 ns, skew 0.18 ns; worst rclk the aln_member crossings into lanes 0 and 3 (max delay 5 ns)"
power_top_3,cid_top,"routed, flat timing, top RTL of release 2.1, repair setup margin 1.0 ns",+1.076 (flat),+1.593 (flat),0.000,+0.307 (flat),0,not run,"5385.12 x 1077.30 um die","cclk over the strip 1.36 to 1.80 ns, skew 0.30 ns; the margin taken for release 3.0"
power_top_4,cid_top,"routed, flat timing, top RTL of release 2.1, repair setup margin 1.8 ns",+1.140 (flat),+1.566 (flat),0.000,+0.286 (flat),0,not run,"5385.12 x 1077.30 um die","cclk skew 0.35 ns; the aln_member crossings did not gain, so 1.0 ns stands"
layout_31_1,cid_top,"routed, flat timing with the lane of the same run (release 3.1's RTL, first layout)",+0.742 (flat),+1.341 (flat),0.000,+0.287 (flat func slow),0,not run,"5385.12 x 1077.30 um die","flat Gray-bus check FAIL: timing-driven placement left rate_gray bits 0 to 2 at sdfrbpq_2 and the rest at sdfrbpq_1, so every rate meter's bus ran through two cell sequences; the flat run stopped there"
release_7,cid_lane,"clean checkout of release 3.1 to GDS with ECO; full sign-off OPEN (28 checks passed, mutants 23 of 30 open)",+0.380 (sign-off),,0.000,+0.101 (sign-off),0,0 (router and sign-off DRC),"1181.28 x 1000 um, 53.68% at global placement, 13,966 synthesized","commit e405491; 10.72 mW on the workload; Gray-bus rows with one master per row"
release_7,cid_top,"clean checkout of release 3.1 to GDS with ECO, flat timing, hand-off views; full sign-off OPEN (29 checks passed, levels open through the lane)",+0.888 (flat),+1.105 (flat),0.000,+0.101 (flat fast); +0.101 (sign-off),0,0 (router and sign-off DRC),"5385.12 x 1077.30 um die, 10,046 synthesized","commit e405491; block 56.16 mW; mutants 26 of 30 and control 14 of 20 with the top's new tests"
