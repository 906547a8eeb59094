# release 2.1's lane bench on release 2.0's RTL, whose copy_done rises one rclk cycle before the miss limit
# follows the new HUNT: the run copy_miss must fail at the check made in that cycle
ECO_BENCH_BAD ?= $(ECO_BUILD)/bench_2.0_bad

eco-bench-2.0-bad: $(ES)/applied
	rm -rf $(ECO_BENCH_BAD) && mkdir -p $(ECO_BENCH_BAD)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [name.replace("$(ES)/rtl/", "rtl/") for name in design["files"]]; \
	  design["bench"]["plusargs"] = ["+test=copy_miss"]; json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	  designs/cid_lane_eco.json $(ECO_BENCH_BAD)/design.json
	printf 'include = ["signoff/cid_lane.limits.toml", "signoff/cid_lane.common.toml"]\ndesign = "%s"\n' \
	  $(ECO_BENCH_BAD)/design.json > $(ECO_BENCH_BAD)/cid_lane.toml
	if signoff run $(ECO_BENCH_BAD)/cid_lane.toml --only design,bench -j 4 --out $(ECO_BENCH_BAD)/signoff \
	  > $(ECO_BENCH_BAD)/signoff.log 2>&1; then echo "copy_miss passed on release 2.0's RTL"; exit 1; fi
	grep -q "^BENCH FAIL copy_miss .*after copy_done read 1 kept lock with miss_frames 1 committed: it used the old miss limit$$" \
	  $(ECO_BENCH_BAD)/signoff/bench/run.test=copy_miss.log

.PHONY: eco-bench-2.0-bad
