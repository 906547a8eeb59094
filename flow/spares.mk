# footprint of both levels against release 1.2's pins, the spare-cell islands, their maps, and the hunt loop's slack
PINS = $(PYTHON) flow/pins.py

pins: $(LB)/cid_lane.def flow/pins.py constraints/cid_lane.pins
	$(PINS) check --def $< --ref constraints/cid_lane.pins

top-pins: $(TB)/final.def flow/pins.py constraints/cid_top.pins
	$(PINS) check --def $< --ref constraints/cid_top.pins

# a copy with one pin a track further along its edge must fail
pins-bad: $(LB)/cid_lane.def flow/pins.py constraints/cid_lane.pins
	mkdir -p $(LB)/pins_bad
	awk '/^PINS /{p=1} p && !done && /^    - csr_valid / {hit=1} hit && !done && /PLACED|FIXED/ { \
	  match($$0, /\( [0-9]+ [0-9]+ \)/); split(substr($$0, RSTART + 2, RLENGTH - 4), xy, " "); \
	  $$0 = substr($$0, 1, RSTART - 1) "( " xy[1] " " xy[2] + 420 " )" substr($$0, RSTART + RLENGTH); done = 1 } { print }' $< > $(LB)/pins_bad/cid_lane.def
	if $(PINS) check --def $(LB)/pins_bad/cid_lane.def --ref constraints/cid_lane.pins > $(LB)/pins_bad/check.log; then \
	  echo "the pin check passed a moved pin"; exit 1; fi
	grep -q "^pins: layout only: *pin csr_valid " $(LB)/pins_bad/check.log
	grep -q "^PINS FAIL" $(LB)/pins_bad/check.log

.PHONY: pins top-pins pins-bad

# the hunt loop's slack on sign-off's extraction of the final lane
runs/hunt_loop.txt: $(LB)/9_eco.odb $(LB)/cid_lane_slow.spef flow/lane/hunt_loop.tcl
	{ echo "Hunt loop of cid_lane, slow corner, sign-off's extraction of the final lane"; \
	  echo "written by flow/lane/hunt_loop.tcl (make runs/hunt_loop.txt)"; \
	  $(PNR) flow/lane/hunt_loop.tcl | grep "^hunt loop: " || exit 1; } > $@.tmp
	mv $@.tmp $@

# endpoint slack by clock at both levels, from which the spare islands' distance bound is derived
runs/slack_profile.txt: $(LB)/9_eco.odb $(LB)/cid_lane_slow.spef $(TB)/10_eco.odb $(TB)/final_slow.spef flow/slack_profile.tcl
	{ echo "Endpoint slack by clock, slow corner, sign-off's extraction of each level's final layout"; \
	  echo "written by flow/slack_profile.tcl (make runs/slack_profile.txt)"; \
	  PROFILE_LEVEL=lane $(PNR) flow/slack_profile.tcl | grep "^slack profile: " || exit 1; \
	  PROFILE_LEVEL=top $(TOP_VIEWS) $(PNR) flow/slack_profile.tcl | grep "^slack profile: " || exit 1; } > $@.tmp
	mv $@.tmp $@

# pictures of each placed level with its spare islands in red
SPARE_PICTURE = $(PYTHON_EXE) flow/spares_picture.py

doc/images/lane_spares.png: $(LB)/5_place.def flow/spares_picture.py
	mkdir -p doc/images
	$(SPARE_PICTURE) --def $< --lef $(CELL_LEF) $(MACRO_LEF) --out $@ --width 1000

doc/images/top_spares.png: $(TB)/6_place.def flow/spares_picture.py
	mkdir -p doc/images
	$(SPARE_PICTURE) --def $< --lef $(CELL_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_LEF) --out $@ --width 1600

spare-pictures: doc/images/lane_spares.png doc/images/top_spares.png

.PHONY: spare-pictures
