include = ["signoff/cid_lane.limits.toml", "signoff/cid_lane.common.toml"]
design = "designs/cid_lane_eco.json"

[files]
synth = "build/eco/cid_lane/synth.v"
def = "build/eco/cid_lane/cid_lane.def"
gds = "build/eco/cid_lane/cid_lane.gds"

# release 2.1 joins one spare flop by metal alone, so every cell, base layer, pin and the outline stay release
# 2.0's; logic is left out, since the change gives cfg_ack_q a new input by design, which equiv and rtl prove
[frozen]
start = "build/cid_lane/cid_lane.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_i04_dff_0"]
reason = "release 2.1 is a metal-only change of release 2.0: the copy's acknowledgement waits one rclk cycle in spare_i04_dff_0, the one used spare, which joins an rclk leaf as its one new sink"

# bounds of the change, derived in the specification (section Release 2.1 change)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6
