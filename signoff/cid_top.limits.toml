kind = "block"
kit = "ihp-sg13g2"
cells = 10000

[timing]
max_delay_ns = 5.0

[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 8.573
uncertainty_ns = [0.05, 0.258]

[[timing.clock]]
name = "rclk*"
modes = ["func"]
period_ns = 12.003
uncertainty_ns = [0.05, 0.361]

[[timing.clock]]
name = "scan_*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "sd*_data"
modes = ["func"]
input_ns = [1.0, 5.4]
against = "pin"

[[timing.port]]
name = "map*"
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_throughput_gbps"
min = 10.66

# outline at RTL freeze: 5,385.12 x 1,077.30 um, from the partitions at 52% and the top region at 54%
[[goal]]
figure = "die_area_um2"
max = 5801400
