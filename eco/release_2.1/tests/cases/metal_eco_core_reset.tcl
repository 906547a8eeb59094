source flow/lane/metal_eco_plan.tcl

# the spare flop's reset on a net of the cclk reset tree, which the copy's acknowledgement must not follow
set metal_eco_connections [string map {net1595 net1356} $metal_eco_connections]
set metal_eco_roles [string map {net1595 net1356} $metal_eco_roles]
