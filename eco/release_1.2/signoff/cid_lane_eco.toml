include = ["signoff/cid_lane.limits.toml", "signoff/cid_lane.common.toml", "signoff/cid_lane_eco.except.toml"]
design = "designs/cid_lane_eco.json"

[files]
synth = "build/eco/cid_lane/synth.v"
def = "build/eco/cid_lane/cid_lane.def"
gds = "build/eco/cid_lane/cid_lane.gds"

[frozen]
start = "build/cid_lane/cid_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the functional ECO of release 1.2 adds the HUNT field otu_miss_frames and the miss-limit register, feeds the changed registers from copies of their new cones and removes the old gates that then drive nothing; the generated except list names each group with its reason"

# bounds of the change, derived in the specification (section Release 1.2 ECO)
[[goal]]
figure = "cells_added"
max = 130

[[goal]]
figure = "cells_removed"
max = 72

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
