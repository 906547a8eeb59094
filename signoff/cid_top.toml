include = "signoff/cid_top.limits.toml"
design = "design.json"

[vars]
lane_views = "build/cid_lane"
top_build = "build/cid_top"

[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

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
scheme = "reset"
from = ["cclk_rst_n", "rclk*_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of its domain, the recovered-clock ones inside the lanes"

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
# the chip's TopMetal2 straps cross the top's TopMetal1 straps here, in pairs every 150 um (VDD at 10 + 150k um, VSS at 25 + 150k um)
# the two lists are generated: flow/top/power_sources.py writes them from the routed DEF (make top-sources)
sources.VDD = [
  ["TopMetal1", 69.32, 75.0], ["TopMetal1", 69.32, 225.0], ["TopMetal1", 69.32, 375.0], ["TopMetal1", 69.32, 525.0],
  ["TopMetal1", 69.32, 675.0], ["TopMetal1", 69.32, 825.0], ["TopMetal1", 69.32, 975.0], ["TopMetal1", 144.92, 75.0],
  ["TopMetal1", 144.92, 225.0], ["TopMetal1", 144.92, 375.0], ["TopMetal1", 144.92, 525.0], ["TopMetal1", 144.92, 675.0],
  ["TopMetal1", 144.92, 825.0], ["TopMetal1", 144.92, 975.0], ["TopMetal1", 220.52, 75.0], ["TopMetal1", 220.52, 225.0],
  ["TopMetal1", 220.52, 375.0], ["TopMetal1", 220.52, 525.0], ["TopMetal1", 220.52, 675.0], ["TopMetal1", 220.52, 825.0],
  ["TopMetal1", 220.52, 975.0], ["TopMetal1", 296.12, 75.0], ["TopMetal1", 296.12, 225.0], ["TopMetal1", 296.12, 375.0],
  ["TopMetal1", 296.12, 525.0], ["TopMetal1", 296.12, 675.0], ["TopMetal1", 296.12, 825.0], ["TopMetal1", 296.12, 975.0],
  ["TopMetal1", 371.72, 75.0], ["TopMetal1", 371.72, 225.0], ["TopMetal1", 371.72, 375.0], ["TopMetal1", 371.72, 525.0],
  ["TopMetal1", 371.72, 675.0], ["TopMetal1", 371.72, 825.0], ["TopMetal1", 371.72, 975.0], ["TopMetal1", 447.32, 75.0],
  ["TopMetal1", 447.32, 225.0], ["TopMetal1", 447.32, 375.0], ["TopMetal1", 447.32, 525.0], ["TopMetal1", 447.32, 675.0],
  ["TopMetal1", 447.32, 825.0], ["TopMetal1", 447.32, 975.0], ["TopMetal1", 522.92, 75.0], ["TopMetal1", 522.92, 225.0],
  ["TopMetal1", 522.92, 375.0], ["TopMetal1", 522.92, 525.0], ["TopMetal1", 522.92, 675.0], ["TopMetal1", 522.92, 825.0],
  ["TopMetal1", 522.92, 975.0], ["TopMetal1", 598.52, 75.0], ["TopMetal1", 598.52, 225.0], ["TopMetal1", 598.52, 375.0],
  ["TopMetal1", 598.52, 525.0], ["TopMetal1", 598.52, 675.0], ["TopMetal1", 598.52, 825.0], ["TopMetal1", 598.52, 975.0],
  ["TopMetal1", 674.12, 75.0], ["TopMetal1", 674.12, 225.0], ["TopMetal1", 674.12, 375.0], ["TopMetal1", 674.12, 525.0],
  ["TopMetal1", 674.12, 675.0], ["TopMetal1", 674.12, 825.0], ["TopMetal1", 674.12, 975.0], ["TopMetal1", 749.72, 75.0],
  ["TopMetal1", 749.72, 225.0], ["TopMetal1", 749.72, 375.0], ["TopMetal1", 749.72, 525.0], ["TopMetal1", 749.72, 675.0],
  ["TopMetal1", 749.72, 825.0], ["TopMetal1", 749.72, 975.0], ["TopMetal1", 825.32, 75.0], ["TopMetal1", 825.32, 225.0],
  ["TopMetal1", 825.32, 375.0], ["TopMetal1", 825.32, 525.0], ["TopMetal1", 825.32, 675.0], ["TopMetal1", 825.32, 825.0],
  ["TopMetal1", 825.32, 975.0], ["TopMetal1", 900.92, 75.0], ["TopMetal1", 900.92, 225.0], ["TopMetal1", 900.92, 375.0],
  ["TopMetal1", 900.92, 525.0], ["TopMetal1", 900.92, 675.0], ["TopMetal1", 900.92, 825.0], ["TopMetal1", 900.92, 975.0],
  ["TopMetal1", 976.52, 75.0], ["TopMetal1", 976.52, 225.0], ["TopMetal1", 976.52, 375.0], ["TopMetal1", 976.52, 525.0],
  ["TopMetal1", 976.52, 675.0], ["TopMetal1", 976.52, 825.0], ["TopMetal1", 976.52, 975.0], ["TopMetal1", 1052.12, 75.0],
  ["TopMetal1", 1052.12, 225.0], ["TopMetal1", 1052.12, 375.0], ["TopMetal1", 1052.12, 525.0], ["TopMetal1", 1052.12, 675.0],
  ["TopMetal1", 1052.12, 825.0], ["TopMetal1", 1052.12, 975.0], ["TopMetal1", 1127.72, 75.0], ["TopMetal1", 1127.72, 225.0],
  ["TopMetal1", 1127.72, 375.0], ["TopMetal1", 1127.72, 525.0], ["TopMetal1", 1127.72, 675.0], ["TopMetal1", 1127.72, 825.0],
  ["TopMetal1", 1127.72, 975.0], ["TopMetal1", 1274.12, 75.0], ["TopMetal1", 1274.12, 225.0], ["TopMetal1", 1274.12, 375.0],
  ["TopMetal1", 1274.12, 525.0], ["TopMetal1", 1274.12, 675.0], ["TopMetal1", 1274.12, 825.0], ["TopMetal1", 1274.12, 975.0],
  ["TopMetal1", 1349.72, 75.0], ["TopMetal1", 1349.72, 225.0], ["TopMetal1", 1349.72, 375.0], ["TopMetal1", 1349.72, 525.0],
  ["TopMetal1", 1349.72, 675.0], ["TopMetal1", 1349.72, 825.0], ["TopMetal1", 1349.72, 975.0], ["TopMetal1", 1425.32, 75.0],
  ["TopMetal1", 1425.32, 225.0], ["TopMetal1", 1425.32, 375.0], ["TopMetal1", 1425.32, 525.0], ["TopMetal1", 1425.32, 675.0],
  ["TopMetal1", 1425.32, 825.0], ["TopMetal1", 1425.32, 975.0], ["TopMetal1", 1500.92, 75.0], ["TopMetal1", 1500.92, 225.0],
  ["TopMetal1", 1500.92, 375.0], ["TopMetal1", 1500.92, 525.0], ["TopMetal1", 1500.92, 675.0], ["TopMetal1", 1500.92, 825.0],
  ["TopMetal1", 1500.92, 975.0], ["TopMetal1", 1576.52, 75.0], ["TopMetal1", 1576.52, 225.0], ["TopMetal1", 1576.52, 375.0],
  ["TopMetal1", 1576.52, 525.0], ["TopMetal1", 1576.52, 675.0], ["TopMetal1", 1576.52, 825.0], ["TopMetal1", 1576.52, 975.0],
  ["TopMetal1", 1652.12, 75.0], ["TopMetal1", 1652.12, 225.0], ["TopMetal1", 1652.12, 375.0], ["TopMetal1", 1652.12, 525.0],
  ["TopMetal1", 1652.12, 675.0], ["TopMetal1", 1652.12, 825.0], ["TopMetal1", 1652.12, 975.0], ["TopMetal1", 1727.72, 75.0],
  ["TopMetal1", 1727.72, 225.0], ["TopMetal1", 1727.72, 375.0], ["TopMetal1", 1727.72, 525.0], ["TopMetal1", 1727.72, 675.0],
  ["TopMetal1", 1727.72, 825.0], ["TopMetal1", 1727.72, 975.0], ["TopMetal1", 1803.32, 75.0], ["TopMetal1", 1803.32, 225.0],
  ["TopMetal1", 1803.32, 375.0], ["TopMetal1", 1803.32, 525.0], ["TopMetal1", 1803.32, 675.0], ["TopMetal1", 1803.32, 825.0],
  ["TopMetal1", 1803.32, 975.0], ["TopMetal1", 1878.92, 75.0], ["TopMetal1", 1878.92, 225.0], ["TopMetal1", 1878.92, 375.0],
  ["TopMetal1", 1878.92, 525.0], ["TopMetal1", 1878.92, 675.0], ["TopMetal1", 1878.92, 825.0], ["TopMetal1", 1878.92, 975.0],
  ["TopMetal1", 1954.52, 75.0], ["TopMetal1", 1954.52, 225.0], ["TopMetal1", 1954.52, 375.0], ["TopMetal1", 1954.52, 525.0],
  ["TopMetal1", 1954.52, 675.0], ["TopMetal1", 1954.52, 825.0], ["TopMetal1", 1954.52, 975.0], ["TopMetal1", 2030.12, 75.0],
  ["TopMetal1", 2030.12, 225.0], ["TopMetal1", 2030.12, 375.0], ["TopMetal1", 2030.12, 525.0], ["TopMetal1", 2030.12, 675.0],
  ["TopMetal1", 2030.12, 825.0], ["TopMetal1", 2030.12, 975.0], ["TopMetal1", 2105.72, 75.0], ["TopMetal1", 2105.72, 225.0],
  ["TopMetal1", 2105.72, 375.0], ["TopMetal1", 2105.72, 525.0], ["TopMetal1", 2105.72, 675.0], ["TopMetal1", 2105.72, 825.0],
  ["TopMetal1", 2105.72, 975.0], ["TopMetal1", 2181.32, 75.0], ["TopMetal1", 2181.32, 225.0], ["TopMetal1", 2181.32, 375.0],
  ["TopMetal1", 2181.32, 525.0], ["TopMetal1", 2181.32, 675.0], ["TopMetal1", 2181.32, 825.0], ["TopMetal1", 2181.32, 975.0],
  ["TopMetal1", 2256.92, 75.0], ["TopMetal1", 2256.92, 225.0], ["TopMetal1", 2256.92, 375.0], ["TopMetal1", 2256.92, 525.0],
  ["TopMetal1", 2256.92, 675.0], ["TopMetal1", 2256.92, 825.0], ["TopMetal1", 2256.92, 975.0], ["TopMetal1", 2332.52, 75.0],
  ["TopMetal1", 2332.52, 225.0], ["TopMetal1", 2332.52, 375.0], ["TopMetal1", 2332.52, 525.0], ["TopMetal1", 2332.52, 675.0],
  ["TopMetal1", 2332.52, 825.0], ["TopMetal1", 2332.52, 975.0], ["TopMetal1", 2432.36, 75.0], ["TopMetal1", 2432.36, 225.0],
  ["TopMetal1", 2432.36, 375.0], ["TopMetal1", 2432.36, 525.0], ["TopMetal1", 2432.36, 675.0], ["TopMetal1", 2432.36, 825.0],
  ["TopMetal1", 2432.36, 975.0], ["TopMetal1", 2507.96, 75.0], ["TopMetal1", 2507.96, 225.0], ["TopMetal1", 2507.96, 375.0],
  ["TopMetal1", 2507.96, 525.0], ["TopMetal1", 2507.96, 675.0], ["TopMetal1", 2507.96, 825.0], ["TopMetal1", 2507.96, 975.0],
  ["TopMetal1", 2583.56, 75.0], ["TopMetal1", 2583.56, 225.0], ["TopMetal1", 2583.56, 375.0], ["TopMetal1", 2583.56, 525.0],
  ["TopMetal1", 2583.56, 675.0], ["TopMetal1", 2583.56, 825.0], ["TopMetal1", 2583.56, 975.0], ["TopMetal1", 2659.16, 75.0],
  ["TopMetal1", 2659.16, 225.0], ["TopMetal1", 2659.16, 375.0], ["TopMetal1", 2659.16, 525.0], ["TopMetal1", 2659.16, 675.0],
  ["TopMetal1", 2659.16, 825.0], ["TopMetal1", 2659.16, 975.0], ["TopMetal1", 2734.76, 75.0], ["TopMetal1", 2734.76, 225.0],
  ["TopMetal1", 2734.76, 375.0], ["TopMetal1", 2734.76, 525.0], ["TopMetal1", 2734.76, 675.0], ["TopMetal1", 2734.76, 825.0],
  ["TopMetal1", 2734.76, 975.0], ["TopMetal1", 2810.36, 75.0], ["TopMetal1", 2810.36, 225.0], ["TopMetal1", 2810.36, 375.0],
  ["TopMetal1", 2810.36, 525.0], ["TopMetal1", 2810.36, 675.0], ["TopMetal1", 2810.36, 825.0], ["TopMetal1", 2810.36, 975.0],
  ["TopMetal1", 2885.96, 75.0], ["TopMetal1", 2885.96, 225.0], ["TopMetal1", 2885.96, 375.0], ["TopMetal1", 2885.96, 525.0],
  ["TopMetal1", 2885.96, 675.0], ["TopMetal1", 2885.96, 825.0], ["TopMetal1", 2885.96, 975.0], ["TopMetal1", 3052.12, 75.0],
  ["TopMetal1", 3052.12, 225.0], ["TopMetal1", 3052.12, 375.0], ["TopMetal1", 3052.12, 525.0], ["TopMetal1", 3052.12, 675.0],
  ["TopMetal1", 3052.12, 825.0], ["TopMetal1", 3052.12, 975.0], ["TopMetal1", 3127.72, 75.0], ["TopMetal1", 3127.72, 225.0],
  ["TopMetal1", 3127.72, 375.0], ["TopMetal1", 3127.72, 525.0], ["TopMetal1", 3127.72, 675.0], ["TopMetal1", 3127.72, 825.0],
  ["TopMetal1", 3127.72, 975.0], ["TopMetal1", 3203.32, 75.0], ["TopMetal1", 3203.32, 225.0], ["TopMetal1", 3203.32, 375.0],
  ["TopMetal1", 3203.32, 525.0], ["TopMetal1", 3203.32, 675.0], ["TopMetal1", 3203.32, 825.0], ["TopMetal1", 3203.32, 975.0],
  ["TopMetal1", 3278.92, 75.0], ["TopMetal1", 3278.92, 225.0], ["TopMetal1", 3278.92, 375.0], ["TopMetal1", 3278.92, 525.0],
  ["TopMetal1", 3278.92, 675.0], ["TopMetal1", 3278.92, 825.0], ["TopMetal1", 3278.92, 975.0], ["TopMetal1", 3354.52, 75.0],
  ["TopMetal1", 3354.52, 225.0], ["TopMetal1", 3354.52, 375.0], ["TopMetal1", 3354.52, 525.0], ["TopMetal1", 3354.52, 675.0],
  ["TopMetal1", 3354.52, 825.0], ["TopMetal1", 3354.52, 975.0], ["TopMetal1", 3430.12, 75.0], ["TopMetal1", 3430.12, 225.0],
  ["TopMetal1", 3430.12, 375.0], ["TopMetal1", 3430.12, 525.0], ["TopMetal1", 3430.12, 675.0], ["TopMetal1", 3430.12, 825.0],
  ["TopMetal1", 3430.12, 975.0], ["TopMetal1", 3505.72, 75.0], ["TopMetal1", 3505.72, 225.0], ["TopMetal1", 3505.72, 375.0],
  ["TopMetal1", 3505.72, 525.0], ["TopMetal1", 3505.72, 675.0], ["TopMetal1", 3505.72, 825.0], ["TopMetal1", 3505.72, 975.0],
  ["TopMetal1", 3581.32, 75.0], ["TopMetal1", 3581.32, 225.0], ["TopMetal1", 3581.32, 375.0], ["TopMetal1", 3581.32, 525.0],
  ["TopMetal1", 3581.32, 675.0], ["TopMetal1", 3581.32, 825.0], ["TopMetal1", 3581.32, 975.0], ["TopMetal1", 3656.92, 75.0],
  ["TopMetal1", 3656.92, 225.0], ["TopMetal1", 3656.92, 375.0], ["TopMetal1", 3656.92, 525.0], ["TopMetal1", 3656.92, 675.0],
  ["TopMetal1", 3656.92, 825.0], ["TopMetal1", 3656.92, 975.0], ["TopMetal1", 3732.52, 75.0], ["TopMetal1", 3732.52, 225.0],
  ["TopMetal1", 3732.52, 375.0], ["TopMetal1", 3732.52, 525.0], ["TopMetal1", 3732.52, 675.0], ["TopMetal1", 3732.52, 825.0],
  ["TopMetal1", 3732.52, 975.0], ["TopMetal1", 3808.12, 75.0], ["TopMetal1", 3808.12, 225.0], ["TopMetal1", 3808.12, 375.0],
  ["TopMetal1", 3808.12, 525.0], ["TopMetal1", 3808.12, 675.0], ["TopMetal1", 3808.12, 825.0], ["TopMetal1", 3808.12, 975.0],
  ["TopMetal1", 3883.72, 75.0], ["TopMetal1", 3883.72, 225.0], ["TopMetal1", 3883.72, 375.0], ["TopMetal1", 3883.72, 525.0],
  ["TopMetal1", 3883.72, 675.0], ["TopMetal1", 3883.72, 825.0], ["TopMetal1", 3883.72, 975.0], ["TopMetal1", 3959.32, 75.0],
  ["TopMetal1", 3959.32, 225.0], ["TopMetal1", 3959.32, 375.0], ["TopMetal1", 3959.32, 525.0], ["TopMetal1", 3959.32, 675.0],
  ["TopMetal1", 3959.32, 825.0], ["TopMetal1", 3959.32, 975.0], ["TopMetal1", 4034.92, 75.0], ["TopMetal1", 4034.92, 225.0],
  ["TopMetal1", 4034.92, 375.0], ["TopMetal1", 4034.92, 525.0], ["TopMetal1", 4034.92, 675.0], ["TopMetal1", 4034.92, 825.0],
  ["TopMetal1", 4034.92, 975.0], ["TopMetal1", 4110.52, 75.0], ["TopMetal1", 4110.52, 225.0], ["TopMetal1", 4110.52, 375.0],
  ["TopMetal1", 4110.52, 525.0], ["TopMetal1", 4110.52, 675.0], ["TopMetal1", 4110.52, 825.0], ["TopMetal1", 4110.52, 975.0],
  ["TopMetal1", 4256.92, 75.0], ["TopMetal1", 4256.92, 225.0], ["TopMetal1", 4256.92, 375.0], ["TopMetal1", 4256.92, 525.0],
  ["TopMetal1", 4256.92, 675.0], ["TopMetal1", 4256.92, 825.0], ["TopMetal1", 4256.92, 975.0], ["TopMetal1", 4332.52, 75.0],
  ["TopMetal1", 4332.52, 225.0], ["TopMetal1", 4332.52, 375.0], ["TopMetal1", 4332.52, 525.0], ["TopMetal1", 4332.52, 675.0],
  ["TopMetal1", 4332.52, 825.0], ["TopMetal1", 4332.52, 975.0], ["TopMetal1", 4408.12, 75.0], ["TopMetal1", 4408.12, 225.0],
  ["TopMetal1", 4408.12, 375.0], ["TopMetal1", 4408.12, 525.0], ["TopMetal1", 4408.12, 675.0], ["TopMetal1", 4408.12, 825.0],
  ["TopMetal1", 4408.12, 975.0], ["TopMetal1", 4483.72, 75.0], ["TopMetal1", 4483.72, 225.0], ["TopMetal1", 4483.72, 375.0],
  ["TopMetal1", 4483.72, 525.0], ["TopMetal1", 4483.72, 675.0], ["TopMetal1", 4483.72, 825.0], ["TopMetal1", 4483.72, 975.0],
  ["TopMetal1", 4559.32, 75.0], ["TopMetal1", 4559.32, 225.0], ["TopMetal1", 4559.32, 375.0], ["TopMetal1", 4559.32, 525.0],
  ["TopMetal1", 4559.32, 675.0], ["TopMetal1", 4559.32, 825.0], ["TopMetal1", 4559.32, 975.0], ["TopMetal1", 4634.92, 75.0],
  ["TopMetal1", 4634.92, 225.0], ["TopMetal1", 4634.92, 375.0], ["TopMetal1", 4634.92, 525.0], ["TopMetal1", 4634.92, 675.0],
  ["TopMetal1", 4634.92, 825.0], ["TopMetal1", 4634.92, 975.0], ["TopMetal1", 4710.52, 75.0], ["TopMetal1", 4710.52, 225.0],
  ["TopMetal1", 4710.52, 375.0], ["TopMetal1", 4710.52, 525.0], ["TopMetal1", 4710.52, 675.0], ["TopMetal1", 4710.52, 825.0],
  ["TopMetal1", 4710.52, 975.0], ["TopMetal1", 4786.12, 75.0], ["TopMetal1", 4786.12, 225.0], ["TopMetal1", 4786.12, 375.0],
  ["TopMetal1", 4786.12, 525.0], ["TopMetal1", 4786.12, 675.0], ["TopMetal1", 4786.12, 825.0], ["TopMetal1", 4786.12, 975.0],
  ["TopMetal1", 4861.72, 75.0], ["TopMetal1", 4861.72, 225.0], ["TopMetal1", 4861.72, 375.0], ["TopMetal1", 4861.72, 525.0],
  ["TopMetal1", 4861.72, 675.0], ["TopMetal1", 4861.72, 825.0], ["TopMetal1", 4861.72, 975.0], ["TopMetal1", 4937.32, 75.0],
  ["TopMetal1", 4937.32, 225.0], ["TopMetal1", 4937.32, 375.0], ["TopMetal1", 4937.32, 525.0], ["TopMetal1", 4937.32, 675.0],
  ["TopMetal1", 4937.32, 825.0], ["TopMetal1", 4937.32, 975.0], ["TopMetal1", 5012.92, 75.0], ["TopMetal1", 5012.92, 225.0],
  ["TopMetal1", 5012.92, 375.0], ["TopMetal1", 5012.92, 525.0], ["TopMetal1", 5012.92, 675.0], ["TopMetal1", 5012.92, 825.0],
  ["TopMetal1", 5012.92, 975.0], ["TopMetal1", 5088.52, 75.0], ["TopMetal1", 5088.52, 225.0], ["TopMetal1", 5088.52, 375.0],
  ["TopMetal1", 5088.52, 525.0], ["TopMetal1", 5088.52, 675.0], ["TopMetal1", 5088.52, 825.0], ["TopMetal1", 5088.52, 975.0],
  ["TopMetal1", 5164.12, 75.0], ["TopMetal1", 5164.12, 225.0], ["TopMetal1", 5164.12, 375.0], ["TopMetal1", 5164.12, 525.0],
  ["TopMetal1", 5164.12, 675.0], ["TopMetal1", 5164.12, 825.0], ["TopMetal1", 5164.12, 975.0], ["TopMetal1", 5239.72, 75.0],
  ["TopMetal1", 5239.72, 225.0], ["TopMetal1", 5239.72, 375.0], ["TopMetal1", 5239.72, 525.0], ["TopMetal1", 5239.72, 675.0],
  ["TopMetal1", 5239.72, 825.0], ["TopMetal1", 5239.72, 975.0], ["TopMetal1", 5315.32, 75.0], ["TopMetal1", 5315.32, 225.0],
  ["TopMetal1", 5315.32, 375.0], ["TopMetal1", 5315.32, 525.0], ["TopMetal1", 5315.32, 675.0], ["TopMetal1", 5315.32, 825.0],
  ["TopMetal1", 5315.32, 975.0],
]
sources.VSS = [
  ["TopMetal1", 31.52, 150.0], ["TopMetal1", 31.52, 300.0], ["TopMetal1", 31.52, 450.0], ["TopMetal1", 31.52, 600.0],
  ["TopMetal1", 31.52, 750.0], ["TopMetal1", 31.52, 900.0], ["TopMetal1", 31.52, 1050.0], ["TopMetal1", 107.12, 150.0],
  ["TopMetal1", 107.12, 300.0], ["TopMetal1", 107.12, 450.0], ["TopMetal1", 107.12, 600.0], ["TopMetal1", 107.12, 750.0],
  ["TopMetal1", 107.12, 900.0], ["TopMetal1", 107.12, 1050.0], ["TopMetal1", 182.72, 150.0], ["TopMetal1", 182.72, 300.0],
  ["TopMetal1", 182.72, 450.0], ["TopMetal1", 182.72, 600.0], ["TopMetal1", 182.72, 750.0], ["TopMetal1", 182.72, 900.0],
  ["TopMetal1", 182.72, 1050.0], ["TopMetal1", 258.32, 150.0], ["TopMetal1", 258.32, 300.0], ["TopMetal1", 258.32, 450.0],
  ["TopMetal1", 258.32, 600.0], ["TopMetal1", 258.32, 750.0], ["TopMetal1", 258.32, 900.0], ["TopMetal1", 258.32, 1050.0],
  ["TopMetal1", 333.92, 150.0], ["TopMetal1", 333.92, 300.0], ["TopMetal1", 333.92, 450.0], ["TopMetal1", 333.92, 600.0],
  ["TopMetal1", 333.92, 750.0], ["TopMetal1", 333.92, 900.0], ["TopMetal1", 333.92, 1050.0], ["TopMetal1", 409.52, 150.0],
  ["TopMetal1", 409.52, 300.0], ["TopMetal1", 409.52, 450.0], ["TopMetal1", 409.52, 600.0], ["TopMetal1", 409.52, 750.0],
  ["TopMetal1", 409.52, 900.0], ["TopMetal1", 409.52, 1050.0], ["TopMetal1", 485.12, 150.0], ["TopMetal1", 485.12, 300.0],
  ["TopMetal1", 485.12, 450.0], ["TopMetal1", 485.12, 600.0], ["TopMetal1", 485.12, 750.0], ["TopMetal1", 485.12, 900.0],
  ["TopMetal1", 485.12, 1050.0], ["TopMetal1", 560.72, 150.0], ["TopMetal1", 560.72, 300.0], ["TopMetal1", 560.72, 450.0],
  ["TopMetal1", 560.72, 600.0], ["TopMetal1", 560.72, 750.0], ["TopMetal1", 560.72, 900.0], ["TopMetal1", 560.72, 1050.0],
  ["TopMetal1", 636.32, 150.0], ["TopMetal1", 636.32, 300.0], ["TopMetal1", 636.32, 450.0], ["TopMetal1", 636.32, 600.0],
  ["TopMetal1", 636.32, 750.0], ["TopMetal1", 636.32, 900.0], ["TopMetal1", 636.32, 1050.0], ["TopMetal1", 711.92, 150.0],
  ["TopMetal1", 711.92, 300.0], ["TopMetal1", 711.92, 450.0], ["TopMetal1", 711.92, 600.0], ["TopMetal1", 711.92, 750.0],
  ["TopMetal1", 711.92, 900.0], ["TopMetal1", 711.92, 1050.0], ["TopMetal1", 787.52, 150.0], ["TopMetal1", 787.52, 300.0],
  ["TopMetal1", 787.52, 450.0], ["TopMetal1", 787.52, 600.0], ["TopMetal1", 787.52, 750.0], ["TopMetal1", 787.52, 900.0],
  ["TopMetal1", 787.52, 1050.0], ["TopMetal1", 863.12, 150.0], ["TopMetal1", 863.12, 300.0], ["TopMetal1", 863.12, 450.0],
  ["TopMetal1", 863.12, 600.0], ["TopMetal1", 863.12, 750.0], ["TopMetal1", 863.12, 900.0], ["TopMetal1", 863.12, 1050.0],
  ["TopMetal1", 938.72, 150.0], ["TopMetal1", 938.72, 300.0], ["TopMetal1", 938.72, 450.0], ["TopMetal1", 938.72, 600.0],
  ["TopMetal1", 938.72, 750.0], ["TopMetal1", 938.72, 900.0], ["TopMetal1", 938.72, 1050.0], ["TopMetal1", 1014.32, 150.0],
  ["TopMetal1", 1014.32, 300.0], ["TopMetal1", 1014.32, 450.0], ["TopMetal1", 1014.32, 600.0], ["TopMetal1", 1014.32, 750.0],
  ["TopMetal1", 1014.32, 900.0], ["TopMetal1", 1014.32, 1050.0], ["TopMetal1", 1089.92, 150.0], ["TopMetal1", 1089.92, 300.0],
  ["TopMetal1", 1089.92, 450.0], ["TopMetal1", 1089.92, 600.0], ["TopMetal1", 1089.92, 750.0], ["TopMetal1", 1089.92, 900.0],
  ["TopMetal1", 1089.92, 1050.0], ["TopMetal1", 1165.52, 150.0], ["TopMetal1", 1165.52, 300.0], ["TopMetal1", 1165.52, 450.0],
  ["TopMetal1", 1165.52, 600.0], ["TopMetal1", 1165.52, 750.0], ["TopMetal1", 1165.52, 900.0], ["TopMetal1", 1165.52, 1050.0],
  ["TopMetal1", 1236.32, 150.0], ["TopMetal1", 1236.32, 300.0], ["TopMetal1", 1236.32, 450.0], ["TopMetal1", 1236.32, 600.0],
  ["TopMetal1", 1236.32, 750.0], ["TopMetal1", 1236.32, 900.0], ["TopMetal1", 1236.32, 1050.0], ["TopMetal1", 1311.92, 150.0],
  ["TopMetal1", 1311.92, 300.0], ["TopMetal1", 1311.92, 450.0], ["TopMetal1", 1311.92, 600.0], ["TopMetal1", 1311.92, 750.0],
  ["TopMetal1", 1311.92, 900.0], ["TopMetal1", 1311.92, 1050.0], ["TopMetal1", 1387.52, 150.0], ["TopMetal1", 1387.52, 300.0],
  ["TopMetal1", 1387.52, 450.0], ["TopMetal1", 1387.52, 600.0], ["TopMetal1", 1387.52, 750.0], ["TopMetal1", 1387.52, 900.0],
  ["TopMetal1", 1387.52, 1050.0], ["TopMetal1", 1463.12, 150.0], ["TopMetal1", 1463.12, 300.0], ["TopMetal1", 1463.12, 450.0],
  ["TopMetal1", 1463.12, 600.0], ["TopMetal1", 1463.12, 750.0], ["TopMetal1", 1463.12, 900.0], ["TopMetal1", 1463.12, 1050.0],
  ["TopMetal1", 1538.72, 150.0], ["TopMetal1", 1538.72, 300.0], ["TopMetal1", 1538.72, 450.0], ["TopMetal1", 1538.72, 600.0],
  ["TopMetal1", 1538.72, 750.0], ["TopMetal1", 1538.72, 900.0], ["TopMetal1", 1538.72, 1050.0], ["TopMetal1", 1614.32, 150.0],
  ["TopMetal1", 1614.32, 300.0], ["TopMetal1", 1614.32, 450.0], ["TopMetal1", 1614.32, 600.0], ["TopMetal1", 1614.32, 750.0],
  ["TopMetal1", 1614.32, 900.0], ["TopMetal1", 1614.32, 1050.0], ["TopMetal1", 1689.92, 150.0], ["TopMetal1", 1689.92, 300.0],
  ["TopMetal1", 1689.92, 450.0], ["TopMetal1", 1689.92, 600.0], ["TopMetal1", 1689.92, 750.0], ["TopMetal1", 1689.92, 900.0],
  ["TopMetal1", 1689.92, 1050.0], ["TopMetal1", 1765.52, 150.0], ["TopMetal1", 1765.52, 300.0], ["TopMetal1", 1765.52, 450.0],
  ["TopMetal1", 1765.52, 600.0], ["TopMetal1", 1765.52, 750.0], ["TopMetal1", 1765.52, 900.0], ["TopMetal1", 1765.52, 1050.0],
  ["TopMetal1", 1841.12, 150.0], ["TopMetal1", 1841.12, 300.0], ["TopMetal1", 1841.12, 450.0], ["TopMetal1", 1841.12, 600.0],
  ["TopMetal1", 1841.12, 750.0], ["TopMetal1", 1841.12, 900.0], ["TopMetal1", 1841.12, 1050.0], ["TopMetal1", 1916.72, 150.0],
  ["TopMetal1", 1916.72, 300.0], ["TopMetal1", 1916.72, 450.0], ["TopMetal1", 1916.72, 600.0], ["TopMetal1", 1916.72, 750.0],
  ["TopMetal1", 1916.72, 900.0], ["TopMetal1", 1916.72, 1050.0], ["TopMetal1", 1992.32, 150.0], ["TopMetal1", 1992.32, 300.0],
  ["TopMetal1", 1992.32, 450.0], ["TopMetal1", 1992.32, 600.0], ["TopMetal1", 1992.32, 750.0], ["TopMetal1", 1992.32, 900.0],
  ["TopMetal1", 1992.32, 1050.0], ["TopMetal1", 2067.92, 150.0], ["TopMetal1", 2067.92, 300.0], ["TopMetal1", 2067.92, 450.0],
  ["TopMetal1", 2067.92, 600.0], ["TopMetal1", 2067.92, 750.0], ["TopMetal1", 2067.92, 900.0], ["TopMetal1", 2067.92, 1050.0],
  ["TopMetal1", 2143.52, 150.0], ["TopMetal1", 2143.52, 300.0], ["TopMetal1", 2143.52, 450.0], ["TopMetal1", 2143.52, 600.0],
  ["TopMetal1", 2143.52, 750.0], ["TopMetal1", 2143.52, 900.0], ["TopMetal1", 2143.52, 1050.0], ["TopMetal1", 2219.12, 150.0],
  ["TopMetal1", 2219.12, 300.0], ["TopMetal1", 2219.12, 450.0], ["TopMetal1", 2219.12, 600.0], ["TopMetal1", 2219.12, 750.0],
  ["TopMetal1", 2219.12, 900.0], ["TopMetal1", 2219.12, 1050.0], ["TopMetal1", 2294.72, 150.0], ["TopMetal1", 2294.72, 300.0],
  ["TopMetal1", 2294.72, 450.0], ["TopMetal1", 2294.72, 600.0], ["TopMetal1", 2294.72, 750.0], ["TopMetal1", 2294.72, 900.0],
  ["TopMetal1", 2294.72, 1050.0], ["TopMetal1", 2370.32, 150.0], ["TopMetal1", 2370.32, 300.0], ["TopMetal1", 2370.32, 450.0],
  ["TopMetal1", 2370.32, 600.0], ["TopMetal1", 2370.32, 750.0], ["TopMetal1", 2370.32, 900.0], ["TopMetal1", 2370.32, 1050.0],
  ["TopMetal1", 2470.16, 150.0], ["TopMetal1", 2470.16, 300.0], ["TopMetal1", 2470.16, 450.0], ["TopMetal1", 2470.16, 600.0],
  ["TopMetal1", 2470.16, 750.0], ["TopMetal1", 2470.16, 900.0], ["TopMetal1", 2470.16, 1050.0], ["TopMetal1", 2545.76, 150.0],
  ["TopMetal1", 2545.76, 300.0], ["TopMetal1", 2545.76, 450.0], ["TopMetal1", 2545.76, 600.0], ["TopMetal1", 2545.76, 750.0],
  ["TopMetal1", 2545.76, 900.0], ["TopMetal1", 2545.76, 1050.0], ["TopMetal1", 2621.36, 150.0], ["TopMetal1", 2621.36, 300.0],
  ["TopMetal1", 2621.36, 450.0], ["TopMetal1", 2621.36, 600.0], ["TopMetal1", 2621.36, 750.0], ["TopMetal1", 2621.36, 900.0],
  ["TopMetal1", 2621.36, 1050.0], ["TopMetal1", 2696.96, 150.0], ["TopMetal1", 2696.96, 300.0], ["TopMetal1", 2696.96, 450.0],
  ["TopMetal1", 2696.96, 600.0], ["TopMetal1", 2696.96, 750.0], ["TopMetal1", 2696.96, 900.0], ["TopMetal1", 2696.96, 1050.0],
  ["TopMetal1", 2772.56, 150.0], ["TopMetal1", 2772.56, 300.0], ["TopMetal1", 2772.56, 450.0], ["TopMetal1", 2772.56, 600.0],
  ["TopMetal1", 2772.56, 750.0], ["TopMetal1", 2772.56, 900.0], ["TopMetal1", 2772.56, 1050.0], ["TopMetal1", 2848.16, 150.0],
  ["TopMetal1", 2848.16, 300.0], ["TopMetal1", 2848.16, 450.0], ["TopMetal1", 2848.16, 600.0], ["TopMetal1", 2848.16, 750.0],
  ["TopMetal1", 2848.16, 900.0], ["TopMetal1", 2848.16, 1050.0], ["TopMetal1", 2923.76, 150.0], ["TopMetal1", 2923.76, 300.0],
  ["TopMetal1", 2923.76, 450.0], ["TopMetal1", 2923.76, 600.0], ["TopMetal1", 2923.76, 750.0], ["TopMetal1", 2923.76, 900.0],
  ["TopMetal1", 2923.76, 1050.0], ["TopMetal1", 3014.32, 150.0], ["TopMetal1", 3014.32, 300.0], ["TopMetal1", 3014.32, 450.0],
  ["TopMetal1", 3014.32, 600.0], ["TopMetal1", 3014.32, 750.0], ["TopMetal1", 3014.32, 900.0], ["TopMetal1", 3014.32, 1050.0],
  ["TopMetal1", 3089.92, 150.0], ["TopMetal1", 3089.92, 300.0], ["TopMetal1", 3089.92, 450.0], ["TopMetal1", 3089.92, 600.0],
  ["TopMetal1", 3089.92, 750.0], ["TopMetal1", 3089.92, 900.0], ["TopMetal1", 3089.92, 1050.0], ["TopMetal1", 3165.52, 150.0],
  ["TopMetal1", 3165.52, 300.0], ["TopMetal1", 3165.52, 450.0], ["TopMetal1", 3165.52, 600.0], ["TopMetal1", 3165.52, 750.0],
  ["TopMetal1", 3165.52, 900.0], ["TopMetal1", 3165.52, 1050.0], ["TopMetal1", 3241.12, 150.0], ["TopMetal1", 3241.12, 300.0],
  ["TopMetal1", 3241.12, 450.0], ["TopMetal1", 3241.12, 600.0], ["TopMetal1", 3241.12, 750.0], ["TopMetal1", 3241.12, 900.0],
  ["TopMetal1", 3241.12, 1050.0], ["TopMetal1", 3316.72, 150.0], ["TopMetal1", 3316.72, 300.0], ["TopMetal1", 3316.72, 450.0],
  ["TopMetal1", 3316.72, 600.0], ["TopMetal1", 3316.72, 750.0], ["TopMetal1", 3316.72, 900.0], ["TopMetal1", 3316.72, 1050.0],
  ["TopMetal1", 3392.32, 150.0], ["TopMetal1", 3392.32, 300.0], ["TopMetal1", 3392.32, 450.0], ["TopMetal1", 3392.32, 600.0],
  ["TopMetal1", 3392.32, 750.0], ["TopMetal1", 3392.32, 900.0], ["TopMetal1", 3392.32, 1050.0], ["TopMetal1", 3467.92, 150.0],
  ["TopMetal1", 3467.92, 300.0], ["TopMetal1", 3467.92, 450.0], ["TopMetal1", 3467.92, 600.0], ["TopMetal1", 3467.92, 750.0],
  ["TopMetal1", 3467.92, 900.0], ["TopMetal1", 3467.92, 1050.0], ["TopMetal1", 3543.52, 150.0], ["TopMetal1", 3543.52, 300.0],
  ["TopMetal1", 3543.52, 450.0], ["TopMetal1", 3543.52, 600.0], ["TopMetal1", 3543.52, 750.0], ["TopMetal1", 3543.52, 900.0],
  ["TopMetal1", 3543.52, 1050.0], ["TopMetal1", 3619.12, 150.0], ["TopMetal1", 3619.12, 300.0], ["TopMetal1", 3619.12, 450.0],
  ["TopMetal1", 3619.12, 600.0], ["TopMetal1", 3619.12, 750.0], ["TopMetal1", 3619.12, 900.0], ["TopMetal1", 3619.12, 1050.0],
  ["TopMetal1", 3694.72, 150.0], ["TopMetal1", 3694.72, 300.0], ["TopMetal1", 3694.72, 450.0], ["TopMetal1", 3694.72, 600.0],
  ["TopMetal1", 3694.72, 750.0], ["TopMetal1", 3694.72, 900.0], ["TopMetal1", 3694.72, 1050.0], ["TopMetal1", 3770.32, 150.0],
  ["TopMetal1", 3770.32, 300.0], ["TopMetal1", 3770.32, 450.0], ["TopMetal1", 3770.32, 600.0], ["TopMetal1", 3770.32, 750.0],
  ["TopMetal1", 3770.32, 900.0], ["TopMetal1", 3770.32, 1050.0], ["TopMetal1", 3845.92, 150.0], ["TopMetal1", 3845.92, 300.0],
  ["TopMetal1", 3845.92, 450.0], ["TopMetal1", 3845.92, 600.0], ["TopMetal1", 3845.92, 750.0], ["TopMetal1", 3845.92, 900.0],
  ["TopMetal1", 3845.92, 1050.0], ["TopMetal1", 3921.52, 150.0], ["TopMetal1", 3921.52, 300.0], ["TopMetal1", 3921.52, 450.0],
  ["TopMetal1", 3921.52, 600.0], ["TopMetal1", 3921.52, 750.0], ["TopMetal1", 3921.52, 900.0], ["TopMetal1", 3921.52, 1050.0],
  ["TopMetal1", 3997.12, 150.0], ["TopMetal1", 3997.12, 300.0], ["TopMetal1", 3997.12, 450.0], ["TopMetal1", 3997.12, 600.0],
  ["TopMetal1", 3997.12, 750.0], ["TopMetal1", 3997.12, 900.0], ["TopMetal1", 3997.12, 1050.0], ["TopMetal1", 4072.72, 150.0],
  ["TopMetal1", 4072.72, 300.0], ["TopMetal1", 4072.72, 450.0], ["TopMetal1", 4072.72, 600.0], ["TopMetal1", 4072.72, 750.0],
  ["TopMetal1", 4072.72, 900.0], ["TopMetal1", 4072.72, 1050.0], ["TopMetal1", 4148.32, 150.0], ["TopMetal1", 4148.32, 300.0],
  ["TopMetal1", 4148.32, 450.0], ["TopMetal1", 4148.32, 600.0], ["TopMetal1", 4148.32, 750.0], ["TopMetal1", 4148.32, 900.0],
  ["TopMetal1", 4148.32, 1050.0], ["TopMetal1", 4219.12, 150.0], ["TopMetal1", 4219.12, 300.0], ["TopMetal1", 4219.12, 450.0],
  ["TopMetal1", 4219.12, 600.0], ["TopMetal1", 4219.12, 750.0], ["TopMetal1", 4219.12, 900.0], ["TopMetal1", 4219.12, 1050.0],
  ["TopMetal1", 4294.72, 150.0], ["TopMetal1", 4294.72, 300.0], ["TopMetal1", 4294.72, 450.0], ["TopMetal1", 4294.72, 600.0],
  ["TopMetal1", 4294.72, 750.0], ["TopMetal1", 4294.72, 900.0], ["TopMetal1", 4294.72, 1050.0], ["TopMetal1", 4370.32, 150.0],
  ["TopMetal1", 4370.32, 300.0], ["TopMetal1", 4370.32, 450.0], ["TopMetal1", 4370.32, 600.0], ["TopMetal1", 4370.32, 750.0],
  ["TopMetal1", 4370.32, 900.0], ["TopMetal1", 4370.32, 1050.0], ["TopMetal1", 4445.92, 150.0], ["TopMetal1", 4445.92, 300.0],
  ["TopMetal1", 4445.92, 450.0], ["TopMetal1", 4445.92, 600.0], ["TopMetal1", 4445.92, 750.0], ["TopMetal1", 4445.92, 900.0],
  ["TopMetal1", 4445.92, 1050.0], ["TopMetal1", 4521.52, 150.0], ["TopMetal1", 4521.52, 300.0], ["TopMetal1", 4521.52, 450.0],
  ["TopMetal1", 4521.52, 600.0], ["TopMetal1", 4521.52, 750.0], ["TopMetal1", 4521.52, 900.0], ["TopMetal1", 4521.52, 1050.0],
  ["TopMetal1", 4597.12, 150.0], ["TopMetal1", 4597.12, 300.0], ["TopMetal1", 4597.12, 450.0], ["TopMetal1", 4597.12, 600.0],
  ["TopMetal1", 4597.12, 750.0], ["TopMetal1", 4597.12, 900.0], ["TopMetal1", 4597.12, 1050.0], ["TopMetal1", 4672.72, 150.0],
  ["TopMetal1", 4672.72, 300.0], ["TopMetal1", 4672.72, 450.0], ["TopMetal1", 4672.72, 600.0], ["TopMetal1", 4672.72, 750.0],
  ["TopMetal1", 4672.72, 900.0], ["TopMetal1", 4672.72, 1050.0], ["TopMetal1", 4748.32, 150.0], ["TopMetal1", 4748.32, 300.0],
  ["TopMetal1", 4748.32, 450.0], ["TopMetal1", 4748.32, 600.0], ["TopMetal1", 4748.32, 750.0], ["TopMetal1", 4748.32, 900.0],
  ["TopMetal1", 4748.32, 1050.0], ["TopMetal1", 4823.92, 150.0], ["TopMetal1", 4823.92, 300.0], ["TopMetal1", 4823.92, 450.0],
  ["TopMetal1", 4823.92, 600.0], ["TopMetal1", 4823.92, 750.0], ["TopMetal1", 4823.92, 900.0], ["TopMetal1", 4823.92, 1050.0],
  ["TopMetal1", 4899.52, 150.0], ["TopMetal1", 4899.52, 300.0], ["TopMetal1", 4899.52, 450.0], ["TopMetal1", 4899.52, 600.0],
  ["TopMetal1", 4899.52, 750.0], ["TopMetal1", 4899.52, 900.0], ["TopMetal1", 4899.52, 1050.0], ["TopMetal1", 4975.12, 150.0],
  ["TopMetal1", 4975.12, 300.0], ["TopMetal1", 4975.12, 450.0], ["TopMetal1", 4975.12, 600.0], ["TopMetal1", 4975.12, 750.0],
  ["TopMetal1", 4975.12, 900.0], ["TopMetal1", 4975.12, 1050.0], ["TopMetal1", 5050.72, 150.0], ["TopMetal1", 5050.72, 300.0],
  ["TopMetal1", 5050.72, 450.0], ["TopMetal1", 5050.72, 600.0], ["TopMetal1", 5050.72, 750.0], ["TopMetal1", 5050.72, 900.0],
  ["TopMetal1", 5050.72, 1050.0], ["TopMetal1", 5126.32, 150.0], ["TopMetal1", 5126.32, 300.0], ["TopMetal1", 5126.32, 450.0],
  ["TopMetal1", 5126.32, 600.0], ["TopMetal1", 5126.32, 750.0], ["TopMetal1", 5126.32, 900.0], ["TopMetal1", 5126.32, 1050.0],
  ["TopMetal1", 5201.92, 150.0], ["TopMetal1", 5201.92, 300.0], ["TopMetal1", 5201.92, 450.0], ["TopMetal1", 5201.92, 600.0],
  ["TopMetal1", 5201.92, 750.0], ["TopMetal1", 5201.92, 900.0], ["TopMetal1", 5201.92, 1050.0], ["TopMetal1", 5277.52, 150.0],
  ["TopMetal1", 5277.52, 300.0], ["TopMetal1", 5277.52, 450.0], ["TopMetal1", 5277.52, 600.0], ["TopMetal1", 5277.52, 750.0],
  ["TopMetal1", 5277.52, 900.0], ["TopMetal1", 5277.52, 1050.0], ["TopMetal1", 5353.12, 150.0], ["TopMetal1", 5353.12, 300.0],
  ["TopMetal1", 5353.12, 450.0], ["TopMetal1", 5353.12, 600.0], ["TopMetal1", 5353.12, 750.0], ["TopMetal1", 5353.12, 900.0],
  ["TopMetal1", 5353.12, 1050.0],
]
