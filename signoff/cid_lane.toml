include = ["signoff/cid_lane.limits.toml", "signoff/cid_lane.common.toml"]
design = "designs/cid_lane.json"

[files]
synth = "build/cid_lane/synth.v"
def = "build/cid_lane/cid_lane.def"
gds = "build/cid_lane/cid_lane.gds"
