include = ["signoff/cid_lane.limits.toml", "signoff/cid_lane.common.toml"]
design = "designs/cid_lane.json"

[files]
synth = "build/cid_lane/synth.v"
def = "build/cid_lane/cid_lane.def"
gds = "build/cid_lane/cid_lane.gds"

# release 3.0's power recovery, 15% below release 2.1's 15.27 mW, and the lane's setup won back from +0.060 ns
# (specification, section Power)
[[goal]]
figure = "power_mw"
max = 13.0

[[goal]]
figure = "setup_slack_ns"
min = 0.20
