source flow/lane/metal_eco_plan.tcl

# the spare flop's clock on the inverted rclk net of the buffer's falling-edge write flop
set metal_eco_connections [string map {clknet_leaf_18_rclk _10094_} $metal_eco_connections]
set metal_eco_roles [string map {clknet_leaf_18_rclk _10094_} $metal_eco_roles]
