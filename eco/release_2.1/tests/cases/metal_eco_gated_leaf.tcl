source flow/lane/metal_eco_plan.tcl

# the spare flop's clock on a leaf below the copy's commit gate
set metal_eco_connections [string map {clknet_leaf_18_rclk clknet_leaf_0__00269_} $metal_eco_connections]
set metal_eco_roles [string map {clknet_leaf_18_rclk clknet_leaf_0__00269_} $metal_eco_roles]
