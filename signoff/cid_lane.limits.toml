kind = "block"
kit = "ihp-sg13g2"
cells = 15000

[timing]
max_delay_ns = 5.0

[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 8.573
uncertainty_ns = [0.05, 0.258]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 12.003
uncertainty_ns = [0.05, 0.361]

[[timing.clock]]
name = "scan_*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# outline at RTL freeze: 1,181.28 x 1,000.00 um at 52%
[[goal]]
figure = "die_area_um2"
max = 1181300
