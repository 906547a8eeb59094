include = ["signoff/cid_top.limits.toml", "signoff/cid_top.common.toml"]
design = "design.json"

[vars]
lane_views = "build/cid_lane"
top_build = "build/cid_top"

[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

# release 3.0's power recovery, 15% below release 2.1's 74.38 mW for the block (specification, section Power)
[[goal]]
figure = "power_mw"
max = 63.2
