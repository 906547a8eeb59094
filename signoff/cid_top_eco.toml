include = ["signoff/cid_top.limits.toml", "signoff/cid_top.common.toml"]
design = "designs/cid_top_eco.json"

[vars]
lane_views = "build/eco/cid_lane"
top_build = "build/eco/cid_top"

[files]
synth = "$top_build/synth.v"
def = "build/cid_top/final.def"
gds = "$top_build/final.gds"
