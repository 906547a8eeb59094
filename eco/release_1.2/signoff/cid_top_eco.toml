include = ["signoff/cid_top.limits.toml", "signoff/cid_top.common.toml"]
design = "designs/cid_top_eco.json"

[vars]
lane_views = "build/eco/cid_lane"
top_build = "build/eco/cid_top"

[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

# The top's own layout is release 1.1's, with the changed lane in all four places. The sign-off command refuses a
# start DEF equal to the final one ("frozen.start is the final layout itself"), so the start is release 1.1's final
# netlist, and make eco-top-same holds placement, pins, pin order, outline and every layer by comparing the DEFs.
[frozen]
start = "build/cid_top/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "release 1.2 changes only the lane; the top's database is release 1.1's, timed and merged with the changed lane"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
