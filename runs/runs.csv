run,level,stage reached,WNS cclk (ns),WNS rclk (ns),TNS (ns),hold (ns),overflow,DRC,area,notes
lane_place_1,cid_lane,placement (ideal clocks),+0.347,+1.578,0.000,+0.126,0 (global route),not run,"1021.92 x 1000 um, 11,658 placed",PI_COUNT 4; aln_member input delay over the crossing bound before the SDC fix (-1.074)
lane_place_pi6,cid_lane,placement (ideal clocks),+0.347,+1.576,0.000,,,not run,"1116.96 x 1000 um, 13,975 placed",PI_COUNT 6 (scratch package)
lane_place_pi7,cid_lane,placement (ideal clocks),+0.257,+1.580,0.000,,,not run,"1170.72 x 1000 um, 15,177 placed",PI_COUNT 7 (scratch package)
lane_place_pi8,cid_lane,placement (ideal clocks),+0.350,+1.582,0.000,,,not run,"1214.88 x 1000 um, 16,401 placed",PI_COUNT 8 (scratch package)
lane_place_2,cid_lane,placement (ideal clocks),+0.344,+1.582,0.000,,,not run,"1181.76 x 1000 um, 15,364 placed",PI_COUNT 7 in the package; abstract rebuilt from this run
top_place_1,cid_top,placement (ideal clocks),+0.875,+1.558,0.000,-0.547,,not run,"5386.08 x 1077.30 um die, region 504.96 x 1000 um at 49.8% (57.7% with band cells), 11,292 top cells",lane abstract with PI_COUNT 7; aln_member bound cclk to rclkN; shift reset budget 8 ns; aligner and decoder groups
