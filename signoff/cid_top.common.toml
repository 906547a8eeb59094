[[mode]]
name = "func"
sdc = ["constraints/cid_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cid_top_shift.sdc"]

[[timing.port]]
name = "sd*_rate"
modes = ["func"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "scan_in[16]"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "scan_in[24]"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "sd*_data"
modes = ["shift"]
input_ns = [1.0, 5.4]

[[timing.port]]
name = "sd*_rate"
modes = ["shift"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "map*"
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "cid_lane"
lef = "$lane_views/cid_lane.lef"
gds = "$lane_views/cid_lane.gds"
lib = { slow = "$lane_views/cid_lane_slow.lib", typical = "$lane_views/cid_lane_typ.lib", fast = "$lane_views/cid_lane_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
to = ["g_rate*u_sync.stage1*"]
reason = "rate_gray of each lane is a Gray count in rclkN, taken into cclk by a two-flop synchronizer on every bit"

[[crossing]]
scheme = "other"
from = ["u_aligner.member_q"]
to = ["u_lane*.aln_member"]
reason = "the member flag of each lane is taken into rclkN by the lane's two-flop synchronizer (u_write.u_member_sync), which the lane's own crossing check judges; here the lane is a timing view"

[[crossing]]
scheme = "other"
from = ["cclk_rst_n", "rclk*_rst_n"]
to = ["u_lane*.cclk_rst_n", "u_lane*.rclk_rst_n"]
modes = ["func"]
reason = "each lane releases its resets through reset synchronizers of its own, which the lane's own crossing check judges; here the lane is a timing view"

[[crossing]]
scheme = "reset"
from = ["cclk_rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the top's reset synchronizer; the recovered-clock resets go to the lanes alone"

[[crossing]]
scheme = "other"
from = ["cclk_rst_n", "rclk*_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in shift each reset port is an input of its own scan-clock tree with a port budget"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "scan_mode is set by the test controller before any clock runs and held for the whole test"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched by location after global placement"

[power]
mode = "func"
# the chip's TopMetal2 straps cross the top's TopMetal1 straps here, at the positions of Integration, section Power
# the two lists are generated: flow/top/power_sources.py writes them from the routed DEF and that table (make top-sources)
sources.VDD = [
  ["TopMetal1", 69.32, 10.0], ["TopMetal1", 69.32, 1060.0], ["TopMetal1", 144.92, 10.0], ["TopMetal1", 144.92, 1060.0],
  ["TopMetal1", 220.52, 10.0], ["TopMetal1", 220.52, 1060.0], ["TopMetal1", 296.12, 10.0], ["TopMetal1", 296.12, 1060.0],
  ["TopMetal1", 371.72, 10.0], ["TopMetal1", 371.72, 1060.0], ["TopMetal1", 447.32, 10.0], ["TopMetal1", 447.32, 1060.0],
  ["TopMetal1", 522.92, 10.0], ["TopMetal1", 522.92, 1060.0], ["TopMetal1", 598.52, 10.0], ["TopMetal1", 598.52, 1060.0],
  ["TopMetal1", 674.12, 10.0], ["TopMetal1", 674.12, 1060.0], ["TopMetal1", 749.72, 10.0], ["TopMetal1", 749.72, 1060.0],
  ["TopMetal1", 825.32, 10.0], ["TopMetal1", 825.32, 1060.0], ["TopMetal1", 900.92, 10.0], ["TopMetal1", 900.92, 1060.0],
  ["TopMetal1", 976.52, 10.0], ["TopMetal1", 976.52, 1060.0], ["TopMetal1", 1052.12, 10.0], ["TopMetal1", 1052.12, 1060.0],
  ["TopMetal1", 1127.72, 10.0], ["TopMetal1", 1127.72, 1060.0], ["TopMetal1", 1274.12, 10.0], ["TopMetal1", 1274.12, 1060.0],
  ["TopMetal1", 1349.72, 10.0], ["TopMetal1", 1349.72, 1060.0], ["TopMetal1", 1425.32, 10.0], ["TopMetal1", 1425.32, 1060.0],
  ["TopMetal1", 1500.92, 10.0], ["TopMetal1", 1500.92, 1060.0], ["TopMetal1", 1576.52, 10.0], ["TopMetal1", 1576.52, 1060.0],
  ["TopMetal1", 1652.12, 10.0], ["TopMetal1", 1652.12, 1060.0], ["TopMetal1", 1727.72, 10.0], ["TopMetal1", 1727.72, 1060.0],
  ["TopMetal1", 1803.32, 10.0], ["TopMetal1", 1803.32, 1060.0], ["TopMetal1", 1878.92, 10.0], ["TopMetal1", 1878.92, 1060.0],
  ["TopMetal1", 1954.52, 10.0], ["TopMetal1", 1954.52, 1060.0], ["TopMetal1", 2030.12, 10.0], ["TopMetal1", 2030.12, 1060.0],
  ["TopMetal1", 2105.72, 10.0], ["TopMetal1", 2105.72, 1060.0], ["TopMetal1", 2181.32, 10.0], ["TopMetal1", 2181.32, 1060.0],
  ["TopMetal1", 2256.92, 10.0], ["TopMetal1", 2256.92, 1060.0], ["TopMetal1", 2332.52, 10.0], ["TopMetal1", 2332.52, 1060.0],
  ["TopMetal1", 2432.84, 10.0], ["TopMetal1", 2432.84, 160.0], ["TopMetal1", 2432.84, 310.0], ["TopMetal1", 2432.84, 460.0],
  ["TopMetal1", 2432.84, 610.0], ["TopMetal1", 2432.84, 760.0], ["TopMetal1", 2432.84, 910.0], ["TopMetal1", 2432.84, 1060.0],
  ["TopMetal1", 2508.44, 10.0], ["TopMetal1", 2508.44, 160.0], ["TopMetal1", 2508.44, 310.0], ["TopMetal1", 2508.44, 460.0],
  ["TopMetal1", 2508.44, 610.0], ["TopMetal1", 2508.44, 760.0], ["TopMetal1", 2508.44, 910.0], ["TopMetal1", 2508.44, 1060.0],
  ["TopMetal1", 2584.04, 10.0], ["TopMetal1", 2584.04, 160.0], ["TopMetal1", 2584.04, 310.0], ["TopMetal1", 2584.04, 460.0],
  ["TopMetal1", 2584.04, 610.0], ["TopMetal1", 2584.04, 760.0], ["TopMetal1", 2584.04, 910.0], ["TopMetal1", 2584.04, 1060.0],
  ["TopMetal1", 2659.64, 10.0], ["TopMetal1", 2659.64, 160.0], ["TopMetal1", 2659.64, 310.0], ["TopMetal1", 2659.64, 460.0],
  ["TopMetal1", 2659.64, 610.0], ["TopMetal1", 2659.64, 760.0], ["TopMetal1", 2659.64, 910.0], ["TopMetal1", 2659.64, 1060.0],
  ["TopMetal1", 2735.24, 10.0], ["TopMetal1", 2735.24, 160.0], ["TopMetal1", 2735.24, 310.0], ["TopMetal1", 2735.24, 460.0],
  ["TopMetal1", 2735.24, 610.0], ["TopMetal1", 2735.24, 760.0], ["TopMetal1", 2735.24, 910.0], ["TopMetal1", 2735.24, 1060.0],
  ["TopMetal1", 2810.84, 10.0], ["TopMetal1", 2810.84, 160.0], ["TopMetal1", 2810.84, 310.0], ["TopMetal1", 2810.84, 460.0],
  ["TopMetal1", 2810.84, 610.0], ["TopMetal1", 2810.84, 760.0], ["TopMetal1", 2810.84, 910.0], ["TopMetal1", 2810.84, 1060.0],
  ["TopMetal1", 2886.44, 10.0], ["TopMetal1", 2886.44, 160.0], ["TopMetal1", 2886.44, 310.0], ["TopMetal1", 2886.44, 460.0],
  ["TopMetal1", 2886.44, 610.0], ["TopMetal1", 2886.44, 760.0], ["TopMetal1", 2886.44, 910.0], ["TopMetal1", 2886.44, 1060.0],
  ["TopMetal1", 3052.60, 10.0], ["TopMetal1", 3052.60, 1060.0], ["TopMetal1", 3128.20, 10.0], ["TopMetal1", 3128.20, 1060.0],
  ["TopMetal1", 3203.80, 10.0], ["TopMetal1", 3203.80, 1060.0], ["TopMetal1", 3279.40, 10.0], ["TopMetal1", 3279.40, 1060.0],
  ["TopMetal1", 3355.00, 10.0], ["TopMetal1", 3355.00, 1060.0], ["TopMetal1", 3430.60, 10.0], ["TopMetal1", 3430.60, 1060.0],
  ["TopMetal1", 3506.20, 10.0], ["TopMetal1", 3506.20, 1060.0], ["TopMetal1", 3581.80, 10.0], ["TopMetal1", 3581.80, 1060.0],
  ["TopMetal1", 3657.40, 10.0], ["TopMetal1", 3657.40, 1060.0], ["TopMetal1", 3733.00, 10.0], ["TopMetal1", 3733.00, 1060.0],
  ["TopMetal1", 3808.60, 10.0], ["TopMetal1", 3808.60, 1060.0], ["TopMetal1", 3884.20, 10.0], ["TopMetal1", 3884.20, 1060.0],
  ["TopMetal1", 3959.80, 10.0], ["TopMetal1", 3959.80, 1060.0], ["TopMetal1", 4035.40, 10.0], ["TopMetal1", 4035.40, 1060.0],
  ["TopMetal1", 4111.00, 10.0], ["TopMetal1", 4111.00, 1060.0], ["TopMetal1", 4257.40, 10.0], ["TopMetal1", 4257.40, 1060.0],
  ["TopMetal1", 4333.00, 10.0], ["TopMetal1", 4333.00, 1060.0], ["TopMetal1", 4408.60, 10.0], ["TopMetal1", 4408.60, 1060.0],
  ["TopMetal1", 4484.20, 10.0], ["TopMetal1", 4484.20, 1060.0], ["TopMetal1", 4559.80, 10.0], ["TopMetal1", 4559.80, 1060.0],
  ["TopMetal1", 4635.40, 10.0], ["TopMetal1", 4635.40, 1060.0], ["TopMetal1", 4711.00, 10.0], ["TopMetal1", 4711.00, 1060.0],
  ["TopMetal1", 4786.60, 10.0], ["TopMetal1", 4786.60, 1060.0], ["TopMetal1", 4862.20, 10.0], ["TopMetal1", 4862.20, 1060.0],
  ["TopMetal1", 4937.80, 10.0], ["TopMetal1", 4937.80, 1060.0], ["TopMetal1", 5013.40, 10.0], ["TopMetal1", 5013.40, 1060.0],
  ["TopMetal1", 5089.00, 10.0], ["TopMetal1", 5089.00, 1060.0], ["TopMetal1", 5164.60, 10.0], ["TopMetal1", 5164.60, 1060.0],
  ["TopMetal1", 5240.20, 10.0], ["TopMetal1", 5240.20, 1060.0], ["TopMetal1", 5315.80, 10.0], ["TopMetal1", 5315.80, 1060.0],
]
sources.VSS = [
  ["TopMetal1", 31.52, 25.0], ["TopMetal1", 31.52, 1075.0], ["TopMetal1", 107.12, 25.0], ["TopMetal1", 107.12, 1075.0],
  ["TopMetal1", 182.72, 25.0], ["TopMetal1", 182.72, 1075.0], ["TopMetal1", 258.32, 25.0], ["TopMetal1", 258.32, 1075.0],
  ["TopMetal1", 333.92, 25.0], ["TopMetal1", 333.92, 1075.0], ["TopMetal1", 409.52, 25.0], ["TopMetal1", 409.52, 1075.0],
  ["TopMetal1", 485.12, 25.0], ["TopMetal1", 485.12, 1075.0], ["TopMetal1", 560.72, 25.0], ["TopMetal1", 560.72, 1075.0],
  ["TopMetal1", 636.32, 25.0], ["TopMetal1", 636.32, 1075.0], ["TopMetal1", 711.92, 25.0], ["TopMetal1", 711.92, 1075.0],
  ["TopMetal1", 787.52, 25.0], ["TopMetal1", 787.52, 1075.0], ["TopMetal1", 863.12, 25.0], ["TopMetal1", 863.12, 1075.0],
  ["TopMetal1", 938.72, 25.0], ["TopMetal1", 938.72, 1075.0], ["TopMetal1", 1014.32, 25.0], ["TopMetal1", 1014.32, 1075.0],
  ["TopMetal1", 1089.92, 25.0], ["TopMetal1", 1089.92, 1075.0], ["TopMetal1", 1165.52, 25.0], ["TopMetal1", 1165.52, 1075.0],
  ["TopMetal1", 1236.32, 25.0], ["TopMetal1", 1236.32, 1075.0], ["TopMetal1", 1311.92, 25.0], ["TopMetal1", 1311.92, 1075.0],
  ["TopMetal1", 1387.52, 25.0], ["TopMetal1", 1387.52, 1075.0], ["TopMetal1", 1463.12, 25.0], ["TopMetal1", 1463.12, 1075.0],
  ["TopMetal1", 1538.72, 25.0], ["TopMetal1", 1538.72, 1075.0], ["TopMetal1", 1614.32, 25.0], ["TopMetal1", 1614.32, 1075.0],
  ["TopMetal1", 1689.92, 25.0], ["TopMetal1", 1689.92, 1075.0], ["TopMetal1", 1765.52, 25.0], ["TopMetal1", 1765.52, 1075.0],
  ["TopMetal1", 1841.12, 25.0], ["TopMetal1", 1841.12, 1075.0], ["TopMetal1", 1916.72, 25.0], ["TopMetal1", 1916.72, 1075.0],
  ["TopMetal1", 1992.32, 25.0], ["TopMetal1", 1992.32, 1075.0], ["TopMetal1", 2067.92, 25.0], ["TopMetal1", 2067.92, 1075.0],
  ["TopMetal1", 2143.52, 25.0], ["TopMetal1", 2143.52, 1075.0], ["TopMetal1", 2219.12, 25.0], ["TopMetal1", 2219.12, 1075.0],
  ["TopMetal1", 2294.72, 25.0], ["TopMetal1", 2294.72, 1075.0], ["TopMetal1", 2370.32, 25.0], ["TopMetal1", 2370.32, 1075.0],
  ["TopMetal1", 2470.64, 25.0], ["TopMetal1", 2470.64, 175.0], ["TopMetal1", 2470.64, 325.0], ["TopMetal1", 2470.64, 475.0],
  ["TopMetal1", 2470.64, 625.0], ["TopMetal1", 2470.64, 775.0], ["TopMetal1", 2470.64, 925.0], ["TopMetal1", 2470.64, 1075.0],
  ["TopMetal1", 2546.24, 25.0], ["TopMetal1", 2546.24, 175.0], ["TopMetal1", 2546.24, 325.0], ["TopMetal1", 2546.24, 475.0],
  ["TopMetal1", 2546.24, 625.0], ["TopMetal1", 2546.24, 775.0], ["TopMetal1", 2546.24, 925.0], ["TopMetal1", 2546.24, 1075.0],
  ["TopMetal1", 2621.84, 25.0], ["TopMetal1", 2621.84, 175.0], ["TopMetal1", 2621.84, 325.0], ["TopMetal1", 2621.84, 475.0],
  ["TopMetal1", 2621.84, 625.0], ["TopMetal1", 2621.84, 775.0], ["TopMetal1", 2621.84, 925.0], ["TopMetal1", 2621.84, 1075.0],
  ["TopMetal1", 2697.44, 25.0], ["TopMetal1", 2697.44, 175.0], ["TopMetal1", 2697.44, 325.0], ["TopMetal1", 2697.44, 475.0],
  ["TopMetal1", 2697.44, 625.0], ["TopMetal1", 2697.44, 775.0], ["TopMetal1", 2697.44, 925.0], ["TopMetal1", 2697.44, 1075.0],
  ["TopMetal1", 2773.04, 25.0], ["TopMetal1", 2773.04, 175.0], ["TopMetal1", 2773.04, 325.0], ["TopMetal1", 2773.04, 475.0],
  ["TopMetal1", 2773.04, 625.0], ["TopMetal1", 2773.04, 775.0], ["TopMetal1", 2773.04, 925.0], ["TopMetal1", 2773.04, 1075.0],
  ["TopMetal1", 2848.64, 25.0], ["TopMetal1", 2848.64, 175.0], ["TopMetal1", 2848.64, 325.0], ["TopMetal1", 2848.64, 475.0],
  ["TopMetal1", 2848.64, 625.0], ["TopMetal1", 2848.64, 775.0], ["TopMetal1", 2848.64, 925.0], ["TopMetal1", 2848.64, 1075.0],
  ["TopMetal1", 2924.24, 25.0], ["TopMetal1", 2924.24, 175.0], ["TopMetal1", 2924.24, 325.0], ["TopMetal1", 2924.24, 475.0],
  ["TopMetal1", 2924.24, 625.0], ["TopMetal1", 2924.24, 775.0], ["TopMetal1", 2924.24, 925.0], ["TopMetal1", 2924.24, 1075.0],
  ["TopMetal1", 3014.80, 25.0], ["TopMetal1", 3014.80, 1075.0], ["TopMetal1", 3090.40, 25.0], ["TopMetal1", 3090.40, 1075.0],
  ["TopMetal1", 3166.00, 25.0], ["TopMetal1", 3166.00, 1075.0], ["TopMetal1", 3241.60, 25.0], ["TopMetal1", 3241.60, 1075.0],
  ["TopMetal1", 3317.20, 25.0], ["TopMetal1", 3317.20, 1075.0], ["TopMetal1", 3392.80, 25.0], ["TopMetal1", 3392.80, 1075.0],
  ["TopMetal1", 3468.40, 25.0], ["TopMetal1", 3468.40, 1075.0], ["TopMetal1", 3544.00, 25.0], ["TopMetal1", 3544.00, 1075.0],
  ["TopMetal1", 3619.60, 25.0], ["TopMetal1", 3619.60, 1075.0], ["TopMetal1", 3695.20, 25.0], ["TopMetal1", 3695.20, 1075.0],
  ["TopMetal1", 3770.80, 25.0], ["TopMetal1", 3770.80, 1075.0], ["TopMetal1", 3846.40, 25.0], ["TopMetal1", 3846.40, 1075.0],
  ["TopMetal1", 3922.00, 25.0], ["TopMetal1", 3922.00, 1075.0], ["TopMetal1", 3997.60, 25.0], ["TopMetal1", 3997.60, 1075.0],
  ["TopMetal1", 4073.20, 25.0], ["TopMetal1", 4073.20, 1075.0], ["TopMetal1", 4148.80, 25.0], ["TopMetal1", 4148.80, 1075.0],
  ["TopMetal1", 4219.60, 25.0], ["TopMetal1", 4219.60, 1075.0], ["TopMetal1", 4295.20, 25.0], ["TopMetal1", 4295.20, 1075.0],
  ["TopMetal1", 4370.80, 25.0], ["TopMetal1", 4370.80, 1075.0], ["TopMetal1", 4446.40, 25.0], ["TopMetal1", 4446.40, 1075.0],
  ["TopMetal1", 4522.00, 25.0], ["TopMetal1", 4522.00, 1075.0], ["TopMetal1", 4597.60, 25.0], ["TopMetal1", 4597.60, 1075.0],
  ["TopMetal1", 4673.20, 25.0], ["TopMetal1", 4673.20, 1075.0], ["TopMetal1", 4748.80, 25.0], ["TopMetal1", 4748.80, 1075.0],
  ["TopMetal1", 4824.40, 25.0], ["TopMetal1", 4824.40, 1075.0], ["TopMetal1", 4900.00, 25.0], ["TopMetal1", 4900.00, 1075.0],
  ["TopMetal1", 4975.60, 25.0], ["TopMetal1", 4975.60, 1075.0], ["TopMetal1", 5051.20, 25.0], ["TopMetal1", 5051.20, 1075.0],
  ["TopMetal1", 5126.80, 25.0], ["TopMetal1", 5126.80, 1075.0], ["TopMetal1", 5202.40, 25.0], ["TopMetal1", 5202.40, 1075.0],
  ["TopMetal1", 5278.00, 25.0], ["TopMetal1", 5278.00, 1075.0], ["TopMetal1", 5353.60, 25.0], ["TopMetal1", 5353.60, 1075.0],
]
