include = ["signoff/cid_lane.limits.toml", "signoff/cid_lane.common.toml"]
design = "designs/cid_lane_eco.json"

[files]
synth = "build/eco/cid_lane/synth.v"
def = "build/eco/cid_lane/cid_lane.def"
gds = "build/eco/cid_lane/cid_lane.gds"
