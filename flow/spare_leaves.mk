# clock leaves, reset nets and scan-enable nets within reach of each spare island of the final lane
SPARE_LEAVES = $(PYTHON) flow/spare_leaves.py
SPARE_LEAVES_LEFS = $(CELL_LEF) $(MACRO_LEF)
SPARE_LEAVES_BAD = build/spare_leaves_bad
# the copy logic's handshake flops, placed against the islands
SPARE_LEAVES_CELLS = 'u_regs_copy.cfg_seen_q*' 'u_regs_copy.cfg_ack_q*'

runs/spare_leaves_cid_lane.txt: $(LB)/cid_lane.def $(LB)/scan_chains.txt flow/spare_leaves.py
	$(SPARE_LEAVES) --def $< --lef $(SPARE_LEAVES_LEFS) --chains $(LB)/scan_chains.txt --cells $(SPARE_LEAVES_CELLS) \
	  --out $@

spare-leaves: runs/spare_leaves_cid_lane.txt

# the lane without island i07, its cells, tie nets and pins, must stop on the island count and write no report
spare-leaves-bad: $(LB)/cid_lane.def $(LB)/scan_chains.txt flow/spare_leaves.py
	rm -rf $(SPARE_LEAVES_BAD) && mkdir -p $(SPARE_LEAVES_BAD)
	awk -v prefix=spare_i07_ ' \
	  FNR == 1 { pass++ } \
	  /^(COMPONENTS|NETS) / { section = $$1 } \
	  /^END (COMPONENTS|NETS)/ { section = "" } \
	  pass == 1 { if (section != "" && $$1 == "-" && index($$2, prefix) == 1) removed[section]++; next } \
	  section != "" && $$1 == "-" { skip = index($$2, prefix) == 1 } \
	  skip { if (/;[[:space:]]*$$/) skip = 0; next } \
	  /^(COMPONENTS|NETS) / { $$2 = $$2 - removed[$$1] } \
	  section == "NETS" { gsub("\\( " prefix "[^ ]+ [^ ]+ \\)", "") } \
	  { print }' $< $< > $(SPARE_LEAVES_BAD)/cid_lane.def
	test "$$(grep -c '^ *- spare_i07_' $(SPARE_LEAVES_BAD)/cid_lane.def)" -eq 0
	$(SPARE_LEAVES) --def $(SPARE_LEAVES_BAD)/cid_lane.def --lef $(SPARE_LEAVES_LEFS) --chains $(LB)/scan_chains.txt \
	  --out $(SPARE_LEAVES_BAD)/spare_leaves.txt 2> $(SPARE_LEAVES_BAD)/check.log; test $$? -eq 1
	grep -q "^spare leaves: FAIL, 23 spare islands, not 24$$" $(SPARE_LEAVES_BAD)/check.log
	test ! -e $(SPARE_LEAVES_BAD)/spare_leaves.txt

.PHONY: spare-leaves spare-leaves-bad
