include = "signoff/cid_top.limits.toml"
design = "design.json"

[vars]
lane_views = "build/cid_lane"

[files]
synth = "build/cid_top/synth.v"
def = "build/cid_top/final.def"
gds = "build/cid_top/final.gds"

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
# the chip's TopMetal2 straps cross the TopMetal1 straps here, VDD at y = 75 + 150k um and VSS 75 um above
sources.VDD = [
  ["TopMetal1", 75.56, 75.0], ["TopMetal1", 75.56, 225.0], ["TopMetal1", 75.56, 375.0], ["TopMetal1", 75.56, 525.0],
  ["TopMetal1", 75.56, 675.0], ["TopMetal1", 75.56, 825.0], ["TopMetal1", 75.56, 975.0], ["TopMetal1", 151.16, 75.0],
  ["TopMetal1", 151.16, 225.0], ["TopMetal1", 151.16, 375.0], ["TopMetal1", 151.16, 525.0], ["TopMetal1", 151.16, 675.0],
  ["TopMetal1", 151.16, 825.0], ["TopMetal1", 151.16, 975.0], ["TopMetal1", 226.76, 75.0], ["TopMetal1", 226.76, 225.0],
  ["TopMetal1", 226.76, 375.0], ["TopMetal1", 226.76, 525.0], ["TopMetal1", 226.76, 675.0], ["TopMetal1", 226.76, 825.0],
  ["TopMetal1", 226.76, 975.0], ["TopMetal1", 302.36, 75.0], ["TopMetal1", 302.36, 225.0], ["TopMetal1", 302.36, 375.0],
  ["TopMetal1", 302.36, 525.0], ["TopMetal1", 302.36, 675.0], ["TopMetal1", 302.36, 825.0], ["TopMetal1", 302.36, 975.0],
  ["TopMetal1", 377.96, 75.0], ["TopMetal1", 377.96, 225.0], ["TopMetal1", 377.96, 375.0], ["TopMetal1", 377.96, 525.0],
  ["TopMetal1", 377.96, 675.0], ["TopMetal1", 377.96, 825.0], ["TopMetal1", 377.96, 975.0], ["TopMetal1", 453.56, 75.0],
  ["TopMetal1", 453.56, 225.0], ["TopMetal1", 453.56, 375.0], ["TopMetal1", 453.56, 525.0], ["TopMetal1", 453.56, 675.0],
  ["TopMetal1", 453.56, 825.0], ["TopMetal1", 453.56, 975.0], ["TopMetal1", 529.16, 75.0], ["TopMetal1", 529.16, 225.0],
  ["TopMetal1", 529.16, 375.0], ["TopMetal1", 529.16, 525.0], ["TopMetal1", 529.16, 675.0], ["TopMetal1", 529.16, 825.0],
  ["TopMetal1", 529.16, 975.0], ["TopMetal1", 604.76, 75.0], ["TopMetal1", 604.76, 225.0], ["TopMetal1", 604.76, 375.0],
  ["TopMetal1", 604.76, 525.0], ["TopMetal1", 604.76, 675.0], ["TopMetal1", 604.76, 825.0], ["TopMetal1", 604.76, 975.0],
  ["TopMetal1", 680.36, 75.0], ["TopMetal1", 680.36, 225.0], ["TopMetal1", 680.36, 375.0], ["TopMetal1", 680.36, 525.0],
  ["TopMetal1", 680.36, 675.0], ["TopMetal1", 680.36, 825.0], ["TopMetal1", 680.36, 975.0], ["TopMetal1", 755.96, 75.0],
  ["TopMetal1", 755.96, 225.0], ["TopMetal1", 755.96, 375.0], ["TopMetal1", 755.96, 525.0], ["TopMetal1", 755.96, 675.0],
  ["TopMetal1", 755.96, 825.0], ["TopMetal1", 755.96, 975.0], ["TopMetal1", 831.56, 75.0], ["TopMetal1", 831.56, 225.0],
  ["TopMetal1", 831.56, 375.0], ["TopMetal1", 831.56, 525.0], ["TopMetal1", 831.56, 675.0], ["TopMetal1", 831.56, 825.0],
  ["TopMetal1", 831.56, 975.0], ["TopMetal1", 907.16, 75.0], ["TopMetal1", 907.16, 225.0], ["TopMetal1", 907.16, 375.0],
  ["TopMetal1", 907.16, 525.0], ["TopMetal1", 907.16, 675.0], ["TopMetal1", 907.16, 825.0], ["TopMetal1", 907.16, 975.0],
  ["TopMetal1", 982.76, 75.0], ["TopMetal1", 982.76, 225.0], ["TopMetal1", 982.76, 375.0], ["TopMetal1", 982.76, 525.0],
  ["TopMetal1", 982.76, 675.0], ["TopMetal1", 982.76, 825.0], ["TopMetal1", 982.76, 975.0], ["TopMetal1", 1058.36, 75.0],
  ["TopMetal1", 1058.36, 225.0], ["TopMetal1", 1058.36, 375.0], ["TopMetal1", 1058.36, 525.0], ["TopMetal1", 1058.36, 675.0],
  ["TopMetal1", 1058.36, 825.0], ["TopMetal1", 1058.36, 975.0], ["TopMetal1", 1133.96, 75.0], ["TopMetal1", 1133.96, 225.0],
  ["TopMetal1", 1133.96, 375.0], ["TopMetal1", 1133.96, 525.0], ["TopMetal1", 1133.96, 675.0], ["TopMetal1", 1133.96, 825.0],
  ["TopMetal1", 1133.96, 975.0], ["TopMetal1", 1290.44, 75.0], ["TopMetal1", 1290.44, 225.0], ["TopMetal1", 1290.44, 375.0],
  ["TopMetal1", 1290.44, 525.0], ["TopMetal1", 1290.44, 675.0], ["TopMetal1", 1290.44, 825.0], ["TopMetal1", 1290.44, 975.0],
  ["TopMetal1", 1366.04, 75.0], ["TopMetal1", 1366.04, 225.0], ["TopMetal1", 1366.04, 375.0], ["TopMetal1", 1366.04, 525.0],
  ["TopMetal1", 1366.04, 675.0], ["TopMetal1", 1366.04, 825.0], ["TopMetal1", 1366.04, 975.0], ["TopMetal1", 1441.64, 75.0],
  ["TopMetal1", 1441.64, 225.0], ["TopMetal1", 1441.64, 375.0], ["TopMetal1", 1441.64, 525.0], ["TopMetal1", 1441.64, 675.0],
  ["TopMetal1", 1441.64, 825.0], ["TopMetal1", 1441.64, 975.0], ["TopMetal1", 1517.24, 75.0], ["TopMetal1", 1517.24, 225.0],
  ["TopMetal1", 1517.24, 375.0], ["TopMetal1", 1517.24, 525.0], ["TopMetal1", 1517.24, 675.0], ["TopMetal1", 1517.24, 825.0],
  ["TopMetal1", 1517.24, 975.0], ["TopMetal1", 1592.84, 75.0], ["TopMetal1", 1592.84, 225.0], ["TopMetal1", 1592.84, 375.0],
  ["TopMetal1", 1592.84, 525.0], ["TopMetal1", 1592.84, 675.0], ["TopMetal1", 1592.84, 825.0], ["TopMetal1", 1592.84, 975.0],
  ["TopMetal1", 1668.44, 75.0], ["TopMetal1", 1668.44, 225.0], ["TopMetal1", 1668.44, 375.0], ["TopMetal1", 1668.44, 525.0],
  ["TopMetal1", 1668.44, 675.0], ["TopMetal1", 1668.44, 825.0], ["TopMetal1", 1668.44, 975.0], ["TopMetal1", 1744.04, 75.0],
  ["TopMetal1", 1744.04, 225.0], ["TopMetal1", 1744.04, 375.0], ["TopMetal1", 1744.04, 525.0], ["TopMetal1", 1744.04, 675.0],
  ["TopMetal1", 1744.04, 825.0], ["TopMetal1", 1744.04, 975.0], ["TopMetal1", 1819.64, 75.0], ["TopMetal1", 1819.64, 225.0],
  ["TopMetal1", 1819.64, 375.0], ["TopMetal1", 1819.64, 525.0], ["TopMetal1", 1819.64, 675.0], ["TopMetal1", 1819.64, 825.0],
  ["TopMetal1", 1819.64, 975.0], ["TopMetal1", 1895.24, 75.0], ["TopMetal1", 1895.24, 225.0], ["TopMetal1", 1895.24, 375.0],
  ["TopMetal1", 1895.24, 525.0], ["TopMetal1", 1895.24, 675.0], ["TopMetal1", 1895.24, 825.0], ["TopMetal1", 1895.24, 975.0],
  ["TopMetal1", 1970.84, 75.0], ["TopMetal1", 1970.84, 225.0], ["TopMetal1", 1970.84, 375.0], ["TopMetal1", 1970.84, 525.0],
  ["TopMetal1", 1970.84, 675.0], ["TopMetal1", 1970.84, 825.0], ["TopMetal1", 1970.84, 975.0], ["TopMetal1", 2046.44, 75.0],
  ["TopMetal1", 2046.44, 225.0], ["TopMetal1", 2046.44, 375.0], ["TopMetal1", 2046.44, 525.0], ["TopMetal1", 2046.44, 675.0],
  ["TopMetal1", 2046.44, 825.0], ["TopMetal1", 2046.44, 975.0], ["TopMetal1", 2122.04, 75.0], ["TopMetal1", 2122.04, 225.0],
  ["TopMetal1", 2122.04, 375.0], ["TopMetal1", 2122.04, 525.0], ["TopMetal1", 2122.04, 675.0], ["TopMetal1", 2122.04, 825.0],
  ["TopMetal1", 2122.04, 975.0], ["TopMetal1", 2197.64, 75.0], ["TopMetal1", 2197.64, 225.0], ["TopMetal1", 2197.64, 375.0],
  ["TopMetal1", 2197.64, 525.0], ["TopMetal1", 2197.64, 675.0], ["TopMetal1", 2197.64, 825.0], ["TopMetal1", 2197.64, 975.0],
  ["TopMetal1", 2273.24, 75.0], ["TopMetal1", 2273.24, 225.0], ["TopMetal1", 2273.24, 375.0], ["TopMetal1", 2273.24, 525.0],
  ["TopMetal1", 2273.24, 675.0], ["TopMetal1", 2273.24, 825.0], ["TopMetal1", 2273.24, 975.0], ["TopMetal1", 2348.84, 75.0],
  ["TopMetal1", 2348.84, 225.0], ["TopMetal1", 2348.84, 375.0], ["TopMetal1", 2348.84, 525.0], ["TopMetal1", 2348.84, 675.0],
  ["TopMetal1", 2348.84, 825.0], ["TopMetal1", 2348.84, 975.0], ["TopMetal1", 2459.72, 75.0], ["TopMetal1", 2459.72, 225.0],
  ["TopMetal1", 2459.72, 375.0], ["TopMetal1", 2459.72, 525.0], ["TopMetal1", 2459.72, 675.0], ["TopMetal1", 2459.72, 825.0],
  ["TopMetal1", 2459.72, 975.0], ["TopMetal1", 2535.32, 75.0], ["TopMetal1", 2535.32, 225.0], ["TopMetal1", 2535.32, 375.0],
  ["TopMetal1", 2535.32, 525.0], ["TopMetal1", 2535.32, 675.0], ["TopMetal1", 2535.32, 825.0], ["TopMetal1", 2535.32, 975.0],
  ["TopMetal1", 2610.92, 75.0], ["TopMetal1", 2610.92, 225.0], ["TopMetal1", 2610.92, 375.0], ["TopMetal1", 2610.92, 525.0],
  ["TopMetal1", 2610.92, 675.0], ["TopMetal1", 2610.92, 825.0], ["TopMetal1", 2610.92, 975.0], ["TopMetal1", 2686.52, 75.0],
  ["TopMetal1", 2686.52, 225.0], ["TopMetal1", 2686.52, 375.0], ["TopMetal1", 2686.52, 525.0], ["TopMetal1", 2686.52, 675.0],
  ["TopMetal1", 2686.52, 825.0], ["TopMetal1", 2686.52, 975.0], ["TopMetal1", 2762.12, 75.0], ["TopMetal1", 2762.12, 225.0],
  ["TopMetal1", 2762.12, 375.0], ["TopMetal1", 2762.12, 525.0], ["TopMetal1", 2762.12, 675.0], ["TopMetal1", 2762.12, 825.0],
  ["TopMetal1", 2762.12, 975.0], ["TopMetal1", 2837.72, 75.0], ["TopMetal1", 2837.72, 225.0], ["TopMetal1", 2837.72, 375.0],
  ["TopMetal1", 2837.72, 525.0], ["TopMetal1", 2837.72, 675.0], ["TopMetal1", 2837.72, 825.0], ["TopMetal1", 2837.72, 975.0],
  ["TopMetal1", 3036.28, 75.0], ["TopMetal1", 3036.28, 225.0], ["TopMetal1", 3036.28, 375.0], ["TopMetal1", 3036.28, 525.0],
  ["TopMetal1", 3036.28, 675.0], ["TopMetal1", 3036.28, 825.0], ["TopMetal1", 3036.28, 975.0], ["TopMetal1", 3111.88, 75.0],
  ["TopMetal1", 3111.88, 225.0], ["TopMetal1", 3111.88, 375.0], ["TopMetal1", 3111.88, 525.0], ["TopMetal1", 3111.88, 675.0],
  ["TopMetal1", 3111.88, 825.0], ["TopMetal1", 3111.88, 975.0], ["TopMetal1", 3187.48, 75.0], ["TopMetal1", 3187.48, 225.0],
  ["TopMetal1", 3187.48, 375.0], ["TopMetal1", 3187.48, 525.0], ["TopMetal1", 3187.48, 675.0], ["TopMetal1", 3187.48, 825.0],
  ["TopMetal1", 3187.48, 975.0], ["TopMetal1", 3263.08, 75.0], ["TopMetal1", 3263.08, 225.0], ["TopMetal1", 3263.08, 375.0],
  ["TopMetal1", 3263.08, 525.0], ["TopMetal1", 3263.08, 675.0], ["TopMetal1", 3263.08, 825.0], ["TopMetal1", 3263.08, 975.0],
  ["TopMetal1", 3338.68, 75.0], ["TopMetal1", 3338.68, 225.0], ["TopMetal1", 3338.68, 375.0], ["TopMetal1", 3338.68, 525.0],
  ["TopMetal1", 3338.68, 675.0], ["TopMetal1", 3338.68, 825.0], ["TopMetal1", 3338.68, 975.0], ["TopMetal1", 3414.28, 75.0],
  ["TopMetal1", 3414.28, 225.0], ["TopMetal1", 3414.28, 375.0], ["TopMetal1", 3414.28, 525.0], ["TopMetal1", 3414.28, 675.0],
  ["TopMetal1", 3414.28, 825.0], ["TopMetal1", 3414.28, 975.0], ["TopMetal1", 3489.88, 75.0], ["TopMetal1", 3489.88, 225.0],
  ["TopMetal1", 3489.88, 375.0], ["TopMetal1", 3489.88, 525.0], ["TopMetal1", 3489.88, 675.0], ["TopMetal1", 3489.88, 825.0],
  ["TopMetal1", 3489.88, 975.0], ["TopMetal1", 3565.48, 75.0], ["TopMetal1", 3565.48, 225.0], ["TopMetal1", 3565.48, 375.0],
  ["TopMetal1", 3565.48, 525.0], ["TopMetal1", 3565.48, 675.0], ["TopMetal1", 3565.48, 825.0], ["TopMetal1", 3565.48, 975.0],
  ["TopMetal1", 3641.08, 75.0], ["TopMetal1", 3641.08, 225.0], ["TopMetal1", 3641.08, 375.0], ["TopMetal1", 3641.08, 525.0],
  ["TopMetal1", 3641.08, 675.0], ["TopMetal1", 3641.08, 825.0], ["TopMetal1", 3641.08, 975.0], ["TopMetal1", 3716.68, 75.0],
  ["TopMetal1", 3716.68, 225.0], ["TopMetal1", 3716.68, 375.0], ["TopMetal1", 3716.68, 525.0], ["TopMetal1", 3716.68, 675.0],
  ["TopMetal1", 3716.68, 825.0], ["TopMetal1", 3716.68, 975.0], ["TopMetal1", 3792.28, 75.0], ["TopMetal1", 3792.28, 225.0],
  ["TopMetal1", 3792.28, 375.0], ["TopMetal1", 3792.28, 525.0], ["TopMetal1", 3792.28, 675.0], ["TopMetal1", 3792.28, 825.0],
  ["TopMetal1", 3792.28, 975.0], ["TopMetal1", 3867.88, 75.0], ["TopMetal1", 3867.88, 225.0], ["TopMetal1", 3867.88, 375.0],
  ["TopMetal1", 3867.88, 525.0], ["TopMetal1", 3867.88, 675.0], ["TopMetal1", 3867.88, 825.0], ["TopMetal1", 3867.88, 975.0],
  ["TopMetal1", 3943.48, 75.0], ["TopMetal1", 3943.48, 225.0], ["TopMetal1", 3943.48, 375.0], ["TopMetal1", 3943.48, 525.0],
  ["TopMetal1", 3943.48, 675.0], ["TopMetal1", 3943.48, 825.0], ["TopMetal1", 3943.48, 975.0], ["TopMetal1", 4019.08, 75.0],
  ["TopMetal1", 4019.08, 225.0], ["TopMetal1", 4019.08, 375.0], ["TopMetal1", 4019.08, 525.0], ["TopMetal1", 4019.08, 675.0],
  ["TopMetal1", 4019.08, 825.0], ["TopMetal1", 4019.08, 975.0], ["TopMetal1", 4094.68, 75.0], ["TopMetal1", 4094.68, 225.0],
  ["TopMetal1", 4094.68, 375.0], ["TopMetal1", 4094.68, 525.0], ["TopMetal1", 4094.68, 675.0], ["TopMetal1", 4094.68, 825.0],
  ["TopMetal1", 4094.68, 975.0], ["TopMetal1", 4251.64, 75.0], ["TopMetal1", 4251.64, 225.0], ["TopMetal1", 4251.64, 375.0],
  ["TopMetal1", 4251.64, 525.0], ["TopMetal1", 4251.64, 675.0], ["TopMetal1", 4251.64, 825.0], ["TopMetal1", 4251.64, 975.0],
  ["TopMetal1", 4327.24, 75.0], ["TopMetal1", 4327.24, 225.0], ["TopMetal1", 4327.24, 375.0], ["TopMetal1", 4327.24, 525.0],
  ["TopMetal1", 4327.24, 675.0], ["TopMetal1", 4327.24, 825.0], ["TopMetal1", 4327.24, 975.0], ["TopMetal1", 4402.84, 75.0],
  ["TopMetal1", 4402.84, 225.0], ["TopMetal1", 4402.84, 375.0], ["TopMetal1", 4402.84, 525.0], ["TopMetal1", 4402.84, 675.0],
  ["TopMetal1", 4402.84, 825.0], ["TopMetal1", 4402.84, 975.0], ["TopMetal1", 4478.44, 75.0], ["TopMetal1", 4478.44, 225.0],
  ["TopMetal1", 4478.44, 375.0], ["TopMetal1", 4478.44, 525.0], ["TopMetal1", 4478.44, 675.0], ["TopMetal1", 4478.44, 825.0],
  ["TopMetal1", 4478.44, 975.0], ["TopMetal1", 4554.04, 75.0], ["TopMetal1", 4554.04, 225.0], ["TopMetal1", 4554.04, 375.0],
  ["TopMetal1", 4554.04, 525.0], ["TopMetal1", 4554.04, 675.0], ["TopMetal1", 4554.04, 825.0], ["TopMetal1", 4554.04, 975.0],
  ["TopMetal1", 4629.64, 75.0], ["TopMetal1", 4629.64, 225.0], ["TopMetal1", 4629.64, 375.0], ["TopMetal1", 4629.64, 525.0],
  ["TopMetal1", 4629.64, 675.0], ["TopMetal1", 4629.64, 825.0], ["TopMetal1", 4629.64, 975.0], ["TopMetal1", 4705.24, 75.0],
  ["TopMetal1", 4705.24, 225.0], ["TopMetal1", 4705.24, 375.0], ["TopMetal1", 4705.24, 525.0], ["TopMetal1", 4705.24, 675.0],
  ["TopMetal1", 4705.24, 825.0], ["TopMetal1", 4705.24, 975.0], ["TopMetal1", 4780.84, 75.0], ["TopMetal1", 4780.84, 225.0],
  ["TopMetal1", 4780.84, 375.0], ["TopMetal1", 4780.84, 525.0], ["TopMetal1", 4780.84, 675.0], ["TopMetal1", 4780.84, 825.0],
  ["TopMetal1", 4780.84, 975.0], ["TopMetal1", 4856.44, 75.0], ["TopMetal1", 4856.44, 225.0], ["TopMetal1", 4856.44, 375.0],
  ["TopMetal1", 4856.44, 525.0], ["TopMetal1", 4856.44, 675.0], ["TopMetal1", 4856.44, 825.0], ["TopMetal1", 4856.44, 975.0],
  ["TopMetal1", 4932.04, 75.0], ["TopMetal1", 4932.04, 225.0], ["TopMetal1", 4932.04, 375.0], ["TopMetal1", 4932.04, 525.0],
  ["TopMetal1", 4932.04, 675.0], ["TopMetal1", 4932.04, 825.0], ["TopMetal1", 4932.04, 975.0], ["TopMetal1", 5007.64, 75.0],
  ["TopMetal1", 5007.64, 225.0], ["TopMetal1", 5007.64, 375.0], ["TopMetal1", 5007.64, 525.0], ["TopMetal1", 5007.64, 675.0],
  ["TopMetal1", 5007.64, 825.0], ["TopMetal1", 5007.64, 975.0], ["TopMetal1", 5083.24, 75.0], ["TopMetal1", 5083.24, 225.0],
  ["TopMetal1", 5083.24, 375.0], ["TopMetal1", 5083.24, 525.0], ["TopMetal1", 5083.24, 675.0], ["TopMetal1", 5083.24, 825.0],
  ["TopMetal1", 5083.24, 975.0], ["TopMetal1", 5158.84, 75.0], ["TopMetal1", 5158.84, 225.0], ["TopMetal1", 5158.84, 375.0],
  ["TopMetal1", 5158.84, 525.0], ["TopMetal1", 5158.84, 675.0], ["TopMetal1", 5158.84, 825.0], ["TopMetal1", 5158.84, 975.0],
  ["TopMetal1", 5234.44, 75.0], ["TopMetal1", 5234.44, 225.0], ["TopMetal1", 5234.44, 375.0], ["TopMetal1", 5234.44, 525.0],
  ["TopMetal1", 5234.44, 675.0], ["TopMetal1", 5234.44, 825.0], ["TopMetal1", 5234.44, 975.0], ["TopMetal1", 5310.04, 75.0],
  ["TopMetal1", 5310.04, 225.0], ["TopMetal1", 5310.04, 375.0], ["TopMetal1", 5310.04, 525.0], ["TopMetal1", 5310.04, 675.0],
  ["TopMetal1", 5310.04, 825.0], ["TopMetal1", 5310.04, 975.0],
]
sources.VSS = [
  ["TopMetal1", 37.76, 150.0], ["TopMetal1", 37.76, 300.0], ["TopMetal1", 37.76, 450.0], ["TopMetal1", 37.76, 600.0],
  ["TopMetal1", 37.76, 750.0], ["TopMetal1", 37.76, 900.0], ["TopMetal1", 37.76, 1050.0], ["TopMetal1", 113.36, 150.0],
  ["TopMetal1", 113.36, 300.0], ["TopMetal1", 113.36, 450.0], ["TopMetal1", 113.36, 600.0], ["TopMetal1", 113.36, 750.0],
  ["TopMetal1", 113.36, 900.0], ["TopMetal1", 113.36, 1050.0], ["TopMetal1", 188.96, 150.0], ["TopMetal1", 188.96, 300.0],
  ["TopMetal1", 188.96, 450.0], ["TopMetal1", 188.96, 600.0], ["TopMetal1", 188.96, 750.0], ["TopMetal1", 188.96, 900.0],
  ["TopMetal1", 188.96, 1050.0], ["TopMetal1", 264.56, 150.0], ["TopMetal1", 264.56, 300.0], ["TopMetal1", 264.56, 450.0],
  ["TopMetal1", 264.56, 600.0], ["TopMetal1", 264.56, 750.0], ["TopMetal1", 264.56, 900.0], ["TopMetal1", 264.56, 1050.0],
  ["TopMetal1", 340.16, 150.0], ["TopMetal1", 340.16, 300.0], ["TopMetal1", 340.16, 450.0], ["TopMetal1", 340.16, 600.0],
  ["TopMetal1", 340.16, 750.0], ["TopMetal1", 340.16, 900.0], ["TopMetal1", 340.16, 1050.0], ["TopMetal1", 415.76, 150.0],
  ["TopMetal1", 415.76, 300.0], ["TopMetal1", 415.76, 450.0], ["TopMetal1", 415.76, 600.0], ["TopMetal1", 415.76, 750.0],
  ["TopMetal1", 415.76, 900.0], ["TopMetal1", 415.76, 1050.0], ["TopMetal1", 491.36, 150.0], ["TopMetal1", 491.36, 300.0],
  ["TopMetal1", 491.36, 450.0], ["TopMetal1", 491.36, 600.0], ["TopMetal1", 491.36, 750.0], ["TopMetal1", 491.36, 900.0],
  ["TopMetal1", 491.36, 1050.0], ["TopMetal1", 566.96, 150.0], ["TopMetal1", 566.96, 300.0], ["TopMetal1", 566.96, 450.0],
  ["TopMetal1", 566.96, 600.0], ["TopMetal1", 566.96, 750.0], ["TopMetal1", 566.96, 900.0], ["TopMetal1", 566.96, 1050.0],
  ["TopMetal1", 642.56, 150.0], ["TopMetal1", 642.56, 300.0], ["TopMetal1", 642.56, 450.0], ["TopMetal1", 642.56, 600.0],
  ["TopMetal1", 642.56, 750.0], ["TopMetal1", 642.56, 900.0], ["TopMetal1", 642.56, 1050.0], ["TopMetal1", 718.16, 150.0],
  ["TopMetal1", 718.16, 300.0], ["TopMetal1", 718.16, 450.0], ["TopMetal1", 718.16, 600.0], ["TopMetal1", 718.16, 750.0],
  ["TopMetal1", 718.16, 900.0], ["TopMetal1", 718.16, 1050.0], ["TopMetal1", 793.76, 150.0], ["TopMetal1", 793.76, 300.0],
  ["TopMetal1", 793.76, 450.0], ["TopMetal1", 793.76, 600.0], ["TopMetal1", 793.76, 750.0], ["TopMetal1", 793.76, 900.0],
  ["TopMetal1", 793.76, 1050.0], ["TopMetal1", 869.36, 150.0], ["TopMetal1", 869.36, 300.0], ["TopMetal1", 869.36, 450.0],
  ["TopMetal1", 869.36, 600.0], ["TopMetal1", 869.36, 750.0], ["TopMetal1", 869.36, 900.0], ["TopMetal1", 869.36, 1050.0],
  ["TopMetal1", 944.96, 150.0], ["TopMetal1", 944.96, 300.0], ["TopMetal1", 944.96, 450.0], ["TopMetal1", 944.96, 600.0],
  ["TopMetal1", 944.96, 750.0], ["TopMetal1", 944.96, 900.0], ["TopMetal1", 944.96, 1050.0], ["TopMetal1", 1020.56, 150.0],
  ["TopMetal1", 1020.56, 300.0], ["TopMetal1", 1020.56, 450.0], ["TopMetal1", 1020.56, 600.0], ["TopMetal1", 1020.56, 750.0],
  ["TopMetal1", 1020.56, 900.0], ["TopMetal1", 1020.56, 1050.0], ["TopMetal1", 1096.16, 150.0], ["TopMetal1", 1096.16, 300.0],
  ["TopMetal1", 1096.16, 450.0], ["TopMetal1", 1096.16, 600.0], ["TopMetal1", 1096.16, 750.0], ["TopMetal1", 1096.16, 900.0],
  ["TopMetal1", 1096.16, 1050.0], ["TopMetal1", 1171.76, 150.0], ["TopMetal1", 1171.76, 300.0], ["TopMetal1", 1171.76, 450.0],
  ["TopMetal1", 1171.76, 600.0], ["TopMetal1", 1171.76, 750.0], ["TopMetal1", 1171.76, 900.0], ["TopMetal1", 1171.76, 1050.0],
  ["TopMetal1", 1252.64, 150.0], ["TopMetal1", 1252.64, 300.0], ["TopMetal1", 1252.64, 450.0], ["TopMetal1", 1252.64, 600.0],
  ["TopMetal1", 1252.64, 750.0], ["TopMetal1", 1252.64, 900.0], ["TopMetal1", 1252.64, 1050.0], ["TopMetal1", 1328.24, 150.0],
  ["TopMetal1", 1328.24, 300.0], ["TopMetal1", 1328.24, 450.0], ["TopMetal1", 1328.24, 600.0], ["TopMetal1", 1328.24, 750.0],
  ["TopMetal1", 1328.24, 900.0], ["TopMetal1", 1328.24, 1050.0], ["TopMetal1", 1403.84, 150.0], ["TopMetal1", 1403.84, 300.0],
  ["TopMetal1", 1403.84, 450.0], ["TopMetal1", 1403.84, 600.0], ["TopMetal1", 1403.84, 750.0], ["TopMetal1", 1403.84, 900.0],
  ["TopMetal1", 1403.84, 1050.0], ["TopMetal1", 1479.44, 150.0], ["TopMetal1", 1479.44, 300.0], ["TopMetal1", 1479.44, 450.0],
  ["TopMetal1", 1479.44, 600.0], ["TopMetal1", 1479.44, 750.0], ["TopMetal1", 1479.44, 900.0], ["TopMetal1", 1479.44, 1050.0],
  ["TopMetal1", 1555.04, 150.0], ["TopMetal1", 1555.04, 300.0], ["TopMetal1", 1555.04, 450.0], ["TopMetal1", 1555.04, 600.0],
  ["TopMetal1", 1555.04, 750.0], ["TopMetal1", 1555.04, 900.0], ["TopMetal1", 1555.04, 1050.0], ["TopMetal1", 1630.64, 150.0],
  ["TopMetal1", 1630.64, 300.0], ["TopMetal1", 1630.64, 450.0], ["TopMetal1", 1630.64, 600.0], ["TopMetal1", 1630.64, 750.0],
  ["TopMetal1", 1630.64, 900.0], ["TopMetal1", 1630.64, 1050.0], ["TopMetal1", 1706.24, 150.0], ["TopMetal1", 1706.24, 300.0],
  ["TopMetal1", 1706.24, 450.0], ["TopMetal1", 1706.24, 600.0], ["TopMetal1", 1706.24, 750.0], ["TopMetal1", 1706.24, 900.0],
  ["TopMetal1", 1706.24, 1050.0], ["TopMetal1", 1781.84, 150.0], ["TopMetal1", 1781.84, 300.0], ["TopMetal1", 1781.84, 450.0],
  ["TopMetal1", 1781.84, 600.0], ["TopMetal1", 1781.84, 750.0], ["TopMetal1", 1781.84, 900.0], ["TopMetal1", 1781.84, 1050.0],
  ["TopMetal1", 1857.44, 150.0], ["TopMetal1", 1857.44, 300.0], ["TopMetal1", 1857.44, 450.0], ["TopMetal1", 1857.44, 600.0],
  ["TopMetal1", 1857.44, 750.0], ["TopMetal1", 1857.44, 900.0], ["TopMetal1", 1857.44, 1050.0], ["TopMetal1", 1933.04, 150.0],
  ["TopMetal1", 1933.04, 300.0], ["TopMetal1", 1933.04, 450.0], ["TopMetal1", 1933.04, 600.0], ["TopMetal1", 1933.04, 750.0],
  ["TopMetal1", 1933.04, 900.0], ["TopMetal1", 1933.04, 1050.0], ["TopMetal1", 2008.64, 150.0], ["TopMetal1", 2008.64, 300.0],
  ["TopMetal1", 2008.64, 450.0], ["TopMetal1", 2008.64, 600.0], ["TopMetal1", 2008.64, 750.0], ["TopMetal1", 2008.64, 900.0],
  ["TopMetal1", 2008.64, 1050.0], ["TopMetal1", 2084.24, 150.0], ["TopMetal1", 2084.24, 300.0], ["TopMetal1", 2084.24, 450.0],
  ["TopMetal1", 2084.24, 600.0], ["TopMetal1", 2084.24, 750.0], ["TopMetal1", 2084.24, 900.0], ["TopMetal1", 2084.24, 1050.0],
  ["TopMetal1", 2159.84, 150.0], ["TopMetal1", 2159.84, 300.0], ["TopMetal1", 2159.84, 450.0], ["TopMetal1", 2159.84, 600.0],
  ["TopMetal1", 2159.84, 750.0], ["TopMetal1", 2159.84, 900.0], ["TopMetal1", 2159.84, 1050.0], ["TopMetal1", 2235.44, 150.0],
  ["TopMetal1", 2235.44, 300.0], ["TopMetal1", 2235.44, 450.0], ["TopMetal1", 2235.44, 600.0], ["TopMetal1", 2235.44, 750.0],
  ["TopMetal1", 2235.44, 900.0], ["TopMetal1", 2235.44, 1050.0], ["TopMetal1", 2311.04, 150.0], ["TopMetal1", 2311.04, 300.0],
  ["TopMetal1", 2311.04, 450.0], ["TopMetal1", 2311.04, 600.0], ["TopMetal1", 2311.04, 750.0], ["TopMetal1", 2311.04, 900.0],
  ["TopMetal1", 2311.04, 1050.0], ["TopMetal1", 2386.64, 150.0], ["TopMetal1", 2386.64, 300.0], ["TopMetal1", 2386.64, 450.0],
  ["TopMetal1", 2386.64, 600.0], ["TopMetal1", 2386.64, 750.0], ["TopMetal1", 2386.64, 900.0], ["TopMetal1", 2386.64, 1050.0],
  ["TopMetal1", 2497.52, 150.0], ["TopMetal1", 2497.52, 300.0], ["TopMetal1", 2497.52, 450.0], ["TopMetal1", 2497.52, 600.0],
  ["TopMetal1", 2497.52, 750.0], ["TopMetal1", 2497.52, 900.0], ["TopMetal1", 2497.52, 1050.0], ["TopMetal1", 2573.12, 150.0],
  ["TopMetal1", 2573.12, 300.0], ["TopMetal1", 2573.12, 450.0], ["TopMetal1", 2573.12, 600.0], ["TopMetal1", 2573.12, 750.0],
  ["TopMetal1", 2573.12, 900.0], ["TopMetal1", 2573.12, 1050.0], ["TopMetal1", 2648.72, 150.0], ["TopMetal1", 2648.72, 300.0],
  ["TopMetal1", 2648.72, 450.0], ["TopMetal1", 2648.72, 600.0], ["TopMetal1", 2648.72, 750.0], ["TopMetal1", 2648.72, 900.0],
  ["TopMetal1", 2648.72, 1050.0], ["TopMetal1", 2724.32, 150.0], ["TopMetal1", 2724.32, 300.0], ["TopMetal1", 2724.32, 450.0],
  ["TopMetal1", 2724.32, 600.0], ["TopMetal1", 2724.32, 750.0], ["TopMetal1", 2724.32, 900.0], ["TopMetal1", 2724.32, 1050.0],
  ["TopMetal1", 2799.92, 150.0], ["TopMetal1", 2799.92, 300.0], ["TopMetal1", 2799.92, 450.0], ["TopMetal1", 2799.92, 600.0],
  ["TopMetal1", 2799.92, 750.0], ["TopMetal1", 2799.92, 900.0], ["TopMetal1", 2799.92, 1050.0], ["TopMetal1", 2875.52, 150.0],
  ["TopMetal1", 2875.52, 300.0], ["TopMetal1", 2875.52, 450.0], ["TopMetal1", 2875.52, 600.0], ["TopMetal1", 2875.52, 750.0],
  ["TopMetal1", 2875.52, 900.0], ["TopMetal1", 2875.52, 1050.0], ["TopMetal1", 2998.48, 150.0], ["TopMetal1", 2998.48, 300.0],
  ["TopMetal1", 2998.48, 450.0], ["TopMetal1", 2998.48, 600.0], ["TopMetal1", 2998.48, 750.0], ["TopMetal1", 2998.48, 900.0],
  ["TopMetal1", 2998.48, 1050.0], ["TopMetal1", 3074.08, 150.0], ["TopMetal1", 3074.08, 300.0], ["TopMetal1", 3074.08, 450.0],
  ["TopMetal1", 3074.08, 600.0], ["TopMetal1", 3074.08, 750.0], ["TopMetal1", 3074.08, 900.0], ["TopMetal1", 3074.08, 1050.0],
  ["TopMetal1", 3149.68, 150.0], ["TopMetal1", 3149.68, 300.0], ["TopMetal1", 3149.68, 450.0], ["TopMetal1", 3149.68, 600.0],
  ["TopMetal1", 3149.68, 750.0], ["TopMetal1", 3149.68, 900.0], ["TopMetal1", 3149.68, 1050.0], ["TopMetal1", 3225.28, 150.0],
  ["TopMetal1", 3225.28, 300.0], ["TopMetal1", 3225.28, 450.0], ["TopMetal1", 3225.28, 600.0], ["TopMetal1", 3225.28, 750.0],
  ["TopMetal1", 3225.28, 900.0], ["TopMetal1", 3225.28, 1050.0], ["TopMetal1", 3300.88, 150.0], ["TopMetal1", 3300.88, 300.0],
  ["TopMetal1", 3300.88, 450.0], ["TopMetal1", 3300.88, 600.0], ["TopMetal1", 3300.88, 750.0], ["TopMetal1", 3300.88, 900.0],
  ["TopMetal1", 3300.88, 1050.0], ["TopMetal1", 3376.48, 150.0], ["TopMetal1", 3376.48, 300.0], ["TopMetal1", 3376.48, 450.0],
  ["TopMetal1", 3376.48, 600.0], ["TopMetal1", 3376.48, 750.0], ["TopMetal1", 3376.48, 900.0], ["TopMetal1", 3376.48, 1050.0],
  ["TopMetal1", 3452.08, 150.0], ["TopMetal1", 3452.08, 300.0], ["TopMetal1", 3452.08, 450.0], ["TopMetal1", 3452.08, 600.0],
  ["TopMetal1", 3452.08, 750.0], ["TopMetal1", 3452.08, 900.0], ["TopMetal1", 3452.08, 1050.0], ["TopMetal1", 3527.68, 150.0],
  ["TopMetal1", 3527.68, 300.0], ["TopMetal1", 3527.68, 450.0], ["TopMetal1", 3527.68, 600.0], ["TopMetal1", 3527.68, 750.0],
  ["TopMetal1", 3527.68, 900.0], ["TopMetal1", 3527.68, 1050.0], ["TopMetal1", 3603.28, 150.0], ["TopMetal1", 3603.28, 300.0],
  ["TopMetal1", 3603.28, 450.0], ["TopMetal1", 3603.28, 600.0], ["TopMetal1", 3603.28, 750.0], ["TopMetal1", 3603.28, 900.0],
  ["TopMetal1", 3603.28, 1050.0], ["TopMetal1", 3678.88, 150.0], ["TopMetal1", 3678.88, 300.0], ["TopMetal1", 3678.88, 450.0],
  ["TopMetal1", 3678.88, 600.0], ["TopMetal1", 3678.88, 750.0], ["TopMetal1", 3678.88, 900.0], ["TopMetal1", 3678.88, 1050.0],
  ["TopMetal1", 3754.48, 150.0], ["TopMetal1", 3754.48, 300.0], ["TopMetal1", 3754.48, 450.0], ["TopMetal1", 3754.48, 600.0],
  ["TopMetal1", 3754.48, 750.0], ["TopMetal1", 3754.48, 900.0], ["TopMetal1", 3754.48, 1050.0], ["TopMetal1", 3830.08, 150.0],
  ["TopMetal1", 3830.08, 300.0], ["TopMetal1", 3830.08, 450.0], ["TopMetal1", 3830.08, 600.0], ["TopMetal1", 3830.08, 750.0],
  ["TopMetal1", 3830.08, 900.0], ["TopMetal1", 3830.08, 1050.0], ["TopMetal1", 3905.68, 150.0], ["TopMetal1", 3905.68, 300.0],
  ["TopMetal1", 3905.68, 450.0], ["TopMetal1", 3905.68, 600.0], ["TopMetal1", 3905.68, 750.0], ["TopMetal1", 3905.68, 900.0],
  ["TopMetal1", 3905.68, 1050.0], ["TopMetal1", 3981.28, 150.0], ["TopMetal1", 3981.28, 300.0], ["TopMetal1", 3981.28, 450.0],
  ["TopMetal1", 3981.28, 600.0], ["TopMetal1", 3981.28, 750.0], ["TopMetal1", 3981.28, 900.0], ["TopMetal1", 3981.28, 1050.0],
  ["TopMetal1", 4056.88, 150.0], ["TopMetal1", 4056.88, 300.0], ["TopMetal1", 4056.88, 450.0], ["TopMetal1", 4056.88, 600.0],
  ["TopMetal1", 4056.88, 750.0], ["TopMetal1", 4056.88, 900.0], ["TopMetal1", 4056.88, 1050.0], ["TopMetal1", 4132.48, 150.0],
  ["TopMetal1", 4132.48, 300.0], ["TopMetal1", 4132.48, 450.0], ["TopMetal1", 4132.48, 600.0], ["TopMetal1", 4132.48, 750.0],
  ["TopMetal1", 4132.48, 900.0], ["TopMetal1", 4132.48, 1050.0], ["TopMetal1", 4213.84, 150.0], ["TopMetal1", 4213.84, 300.0],
  ["TopMetal1", 4213.84, 450.0], ["TopMetal1", 4213.84, 600.0], ["TopMetal1", 4213.84, 750.0], ["TopMetal1", 4213.84, 900.0],
  ["TopMetal1", 4213.84, 1050.0], ["TopMetal1", 4289.44, 150.0], ["TopMetal1", 4289.44, 300.0], ["TopMetal1", 4289.44, 450.0],
  ["TopMetal1", 4289.44, 600.0], ["TopMetal1", 4289.44, 750.0], ["TopMetal1", 4289.44, 900.0], ["TopMetal1", 4289.44, 1050.0],
  ["TopMetal1", 4365.04, 150.0], ["TopMetal1", 4365.04, 300.0], ["TopMetal1", 4365.04, 450.0], ["TopMetal1", 4365.04, 600.0],
  ["TopMetal1", 4365.04, 750.0], ["TopMetal1", 4365.04, 900.0], ["TopMetal1", 4365.04, 1050.0], ["TopMetal1", 4440.64, 150.0],
  ["TopMetal1", 4440.64, 300.0], ["TopMetal1", 4440.64, 450.0], ["TopMetal1", 4440.64, 600.0], ["TopMetal1", 4440.64, 750.0],
  ["TopMetal1", 4440.64, 900.0], ["TopMetal1", 4440.64, 1050.0], ["TopMetal1", 4516.24, 150.0], ["TopMetal1", 4516.24, 300.0],
  ["TopMetal1", 4516.24, 450.0], ["TopMetal1", 4516.24, 600.0], ["TopMetal1", 4516.24, 750.0], ["TopMetal1", 4516.24, 900.0],
  ["TopMetal1", 4516.24, 1050.0], ["TopMetal1", 4591.84, 150.0], ["TopMetal1", 4591.84, 300.0], ["TopMetal1", 4591.84, 450.0],
  ["TopMetal1", 4591.84, 600.0], ["TopMetal1", 4591.84, 750.0], ["TopMetal1", 4591.84, 900.0], ["TopMetal1", 4591.84, 1050.0],
  ["TopMetal1", 4667.44, 150.0], ["TopMetal1", 4667.44, 300.0], ["TopMetal1", 4667.44, 450.0], ["TopMetal1", 4667.44, 600.0],
  ["TopMetal1", 4667.44, 750.0], ["TopMetal1", 4667.44, 900.0], ["TopMetal1", 4667.44, 1050.0], ["TopMetal1", 4743.04, 150.0],
  ["TopMetal1", 4743.04, 300.0], ["TopMetal1", 4743.04, 450.0], ["TopMetal1", 4743.04, 600.0], ["TopMetal1", 4743.04, 750.0],
  ["TopMetal1", 4743.04, 900.0], ["TopMetal1", 4743.04, 1050.0], ["TopMetal1", 4818.64, 150.0], ["TopMetal1", 4818.64, 300.0],
  ["TopMetal1", 4818.64, 450.0], ["TopMetal1", 4818.64, 600.0], ["TopMetal1", 4818.64, 750.0], ["TopMetal1", 4818.64, 900.0],
  ["TopMetal1", 4818.64, 1050.0], ["TopMetal1", 4894.24, 150.0], ["TopMetal1", 4894.24, 300.0], ["TopMetal1", 4894.24, 450.0],
  ["TopMetal1", 4894.24, 600.0], ["TopMetal1", 4894.24, 750.0], ["TopMetal1", 4894.24, 900.0], ["TopMetal1", 4894.24, 1050.0],
  ["TopMetal1", 4969.84, 150.0], ["TopMetal1", 4969.84, 300.0], ["TopMetal1", 4969.84, 450.0], ["TopMetal1", 4969.84, 600.0],
  ["TopMetal1", 4969.84, 750.0], ["TopMetal1", 4969.84, 900.0], ["TopMetal1", 4969.84, 1050.0], ["TopMetal1", 5045.44, 150.0],
  ["TopMetal1", 5045.44, 300.0], ["TopMetal1", 5045.44, 450.0], ["TopMetal1", 5045.44, 600.0], ["TopMetal1", 5045.44, 750.0],
  ["TopMetal1", 5045.44, 900.0], ["TopMetal1", 5045.44, 1050.0], ["TopMetal1", 5121.04, 150.0], ["TopMetal1", 5121.04, 300.0],
  ["TopMetal1", 5121.04, 450.0], ["TopMetal1", 5121.04, 600.0], ["TopMetal1", 5121.04, 750.0], ["TopMetal1", 5121.04, 900.0],
  ["TopMetal1", 5121.04, 1050.0], ["TopMetal1", 5196.64, 150.0], ["TopMetal1", 5196.64, 300.0], ["TopMetal1", 5196.64, 450.0],
  ["TopMetal1", 5196.64, 600.0], ["TopMetal1", 5196.64, 750.0], ["TopMetal1", 5196.64, 900.0], ["TopMetal1", 5196.64, 1050.0],
  ["TopMetal1", 5272.24, 150.0], ["TopMetal1", 5272.24, 300.0], ["TopMetal1", 5272.24, 450.0], ["TopMetal1", 5272.24, 600.0],
  ["TopMetal1", 5272.24, 750.0], ["TopMetal1", 5272.24, 900.0], ["TopMetal1", 5272.24, 1050.0], ["TopMetal1", 5347.84, 150.0],
  ["TopMetal1", 5347.84, 300.0], ["TopMetal1", 5347.84, 450.0], ["TopMetal1", 5347.84, 600.0], ["TopMetal1", 5347.84, 750.0],
  ["TopMetal1", 5347.84, 900.0], ["TopMetal1", 5347.84, 1050.0],
]
