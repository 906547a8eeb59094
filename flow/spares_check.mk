# spare-cell islands of both levels against their settings, the cases that must fail, and the islands' maps
SPARES = $(PYTHON) flow/spares.py
LANE_SPARE_LEFS = $(CELL_LEF) $(MACRO_LEF)
TOP_SPARE_LEFS = $(CELL_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_LEF)
SPARES_BAD = $(LB)/spares_bad

spares: $(LB)/cid_lane.def flow/spares.py $(LANE_SETTINGS)
	$(SPARES) check --level lane --def $< --lef $(LANE_SPARE_LEFS) --settings $(LANE_SETTINGS)

top-spares: $(TB)/final.def flow/spares.py $(TOP_SETTINGS)
	$(SPARES) check --level top --def $< --lef $(TOP_SPARE_LEFS) --settings $(TOP_SETTINGS)

# the lane without the islands whose centre lies in the die's south-west quadrant (i00, i05 and i06) must fail the count and the distance, and the lane with one spare
# input taken off its tie net must fail the tie-off and name that pin
spares-bad: $(LB)/cid_lane.def flow/spares.py flow/spares_bad.py $(LANE_SETTINGS)
	rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	$(PYTHON) flow/spares_bad.py --def $< --lef $(LANE_SPARE_LEFS) --out $(SPARES_BAD)/quadrant.def
	$(SPARES) check --level lane --def $(SPARES_BAD)/quadrant.def --lef $(LANE_SPARE_LEFS) --settings $(LANE_SETTINGS) \
	  > $(SPARES_BAD)/quadrant.log; test $$? -eq 1
	test "$$(grep -c '^count: island i0[056] is missing$$' $(SPARES_BAD)/quadrant.log)" -eq 3
	grep -q "^count: FAIL, 21 islands for 24 centres, 462 of 528 cells " $(SPARES_BAD)/quadrant.log
	grep -q "^distance: FAIL, .*, 13 of 13 kinds beyond it$$" $(SPARES_BAD)/quadrant.log
	awk '/^NETS /{ nets = 1 } /^END NETS/{ nets = 0 } nets { sub(/ \( spare_i12_nand2_0 A \)/, "") } { print }' $< \
	  > $(SPARES_BAD)/floating.def
	$(SPARES) check --level lane --def $(SPARES_BAD)/floating.def --lef $(LANE_SPARE_LEFS) --settings $(LANE_SETTINGS) \
	  > $(SPARES_BAD)/floating.log; test $$? -eq 1
	grep -q "^tie-off: spare_i12_nand2_0/A is floating$$" $(SPARES_BAD)/floating.log
	grep -q "^SPARES FAIL: .* fails tie-off$$" $(SPARES_BAD)/floating.log

# maps of every spare and tie cell
runs/spares_cid_lane.csv: $(LB)/cid_lane.def flow/spares.py
	$(SPARES) map --level lane --def $< --out $@

runs/spares_cid_top.csv: $(TB)/final.def flow/spares.py
	$(SPARES) map --level top --def $< --out $@

spare-maps: runs/spares_cid_lane.csv runs/spares_cid_top.csv

.PHONY: spares top-spares spares-bad spare-maps
