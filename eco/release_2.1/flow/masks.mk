# layers that differ between two releases at both levels, which must be metal and via layers alone
MASKS = $(PYTHON_EXE) flow/gds_layers.py --map $(PLATFORM_DIR)/sg13g2.map \
  --properties $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads $(THREADS)
MASKS_BEFORE_LANE ?= build/cid_lane/cid_lane.gds
MASKS_AFTER_LANE ?= build/eco/cid_lane/cid_lane.gds
MASKS_BEFORE_TOP ?= build/cid_top/final.gds
MASKS_AFTER_TOP ?= build/eco/cid_top/final.gds
MASKS_OUT = build/eco

# both lists are written before either verdict counts
masks: $(MASKS_BEFORE_LANE) $(MASKS_AFTER_LANE) $(MASKS_BEFORE_TOP) $(MASKS_AFTER_TOP) flow/gds_layers.py
	mkdir -p $(MASKS_OUT)
	$(MASKS) --level lane --top cid_lane --before $(MASKS_BEFORE_LANE) --after $(MASKS_AFTER_LANE) \
	  --out $(MASKS_OUT)/masks_cid_lane.txt; lane=$$?; \
	$(MASKS) --level top --top cid_top --before $(MASKS_BEFORE_TOP) --after $(MASKS_AFTER_TOP) \
	  --out $(MASKS_OUT)/masks_cid_top.txt; top=$$?; \
	test $$lane -eq 0 && test $$top -eq 0

# release 2.0's lane against itself must pass with no layer changed, and against a copy with one nand2 moved by
# one site it must fail and name the base layers
MASKS_BAD = build/masks_bad

masks-bad: $(LB)/cid_lane.gds flow/gds_layers.py flow/masks_bad.py
	rm -rf $(MASKS_BAD) && mkdir -p $(MASKS_BAD)
	$(MASKS) --level lane --top cid_lane --before $< --after $< --out $(MASKS_BAD)/same.txt > $(MASKS_BAD)/same.log
	grep -q '^gds_layers: PASS, no layer changed$$' $(MASKS_BAD)/same.log
	test "$$(grep -c ' same ' $(MASKS_BAD)/same.txt)" -eq "$$(tail -n +2 $(MASKS_BAD)/same.txt | wc -l)"
	$(PYTHON_EXE) flow/masks_bad.py --gds $< --top cid_lane --cell sg13g2_nand2_1 --shift 0.48 --out $(MASKS_BAD)/moved.gds
	$(MASKS) --level lane --top cid_lane --before $< --after $(MASKS_BAD)/moved.gds --out $(MASKS_BAD)/moved.txt \
	  > $(MASKS_BAD)/moved.log; test $$? -eq 1
	grep -q '^Activ\.drawing  *1/0  *changed .*, below Metal1$$' $(MASKS_BAD)/moved.txt
	grep -q '^GatPoly\.drawing  *5/0  *changed .*, below Metal1$$' $(MASKS_BAD)/moved.txt
	grep -q '^Cont\.drawing  *6/0  *changed .*, below Metal1$$' $(MASKS_BAD)/moved.txt
	grep -q '^gds_layers: FAIL, changed below Metal1: Activ\.drawing 1/0, GatPoly\.drawing 5/0, Cont\.drawing 6/0' \
	  $(MASKS_BAD)/moved.log

.PHONY: masks masks-bad
