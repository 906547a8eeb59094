# release 1.2: the patches in eco/ applied to copies of release 1.1's sources under build/eco/src
ECO_BUILD = build/eco
ES = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

$(ES)/sources.hash: FORCE
	@mkdir -p $(ES)
	@$(STAMP) $@ $(ECO_PATCHES) rtl tb model tests/cases

$(ES)/applied: $(ES)/sources.hash
	rm -rf $(ES)/rtl $(ES)/tb $(ES)/model $(ES)/tests
	mkdir -p $(ES)/tests
	cp -r rtl tb model $(ES)/
	cp -r tests/cases $(ES)/tests/
	for patch in $(ECO_PATCHES); do patch -s -d $(ES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-sources: $(ES)/applied

.PHONY: eco-sources

# the ECO lane: the patched RTL synthesized by the project's synthesis script, as in release 1.1
EL = $(ECO_BUILD)/cid_lane
ECO_LANE_RTL = $(addprefix $(ES)/,$(LANE_RTL))

$(EL)/synth.hash: $(ES)/applied FORCE
	@mkdir -p $(EL)
	@$(STAMP) $@ --text "$(ECO_LANE_RTL)" $(ECO_LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) tools/tools.mk

$(EL)/rtl.f: $(EL)/synth.hash
	printf '%s\n' $(ECO_LANE_RTL) > $@

$(EL)/synth.v: $(EL)/synth.hash $(EL)/rtl.f
	rm -rf $(EL)/stages
	$(call synthesize,cid_lane,$(EL)/rtl.f,$(LANE_SDC),$@.tmp,$(EL)/stages,$(EL)/synth.log)
	mv $@.tmp $@

eco-synth: $(EL)/synth.v

.PHONY: eco-synth

# the functional ECO on release 1.1's final routed lane: a plan from the two netlists, then the stage that applies
# it, places the new cells in free sites and routes the touched nets again
ECO_PLAN = $(PYTHON) flow/lane/function_eco.py --liberty $(LIB_SLOW) $(MACRO_LIB_SLOW) \
  --scan-pairs "$(shell sed -n 's/^set scan_pairs {\(.*\)}$$/\1/p' $(LANE_SETTINGS))"

$(EL)/start.odb: $(LB)/9_eco.odb
	mkdir -p $(EL)
	cp $< $@

$(EL)/function.hash: $(EL)/synth.v $(EL)/start.odb $(LB)/cid_lane.v $(LB)/cid_lane.def $(LB)/scan_chains.txt FORCE
	@$(STAMP) $@ $(EL)/synth.v $(EL)/start.odb $(LB)/cid_lane.v $(LB)/cid_lane.def $(LB)/scan_chains.txt \
	  flow/lane/function_eco.py flow/lane/function_eco.tcl $(LANE_SETTINGS)

$(EL)/8_route.odb $(EL)/8_route.def $(EL)/scan_chains.txt $(EL)/function_changes.txt &: $(EL)/function.hash
	rm -rf $(EL)/function && mkdir -p $(EL)/function
	$(ECO_PLAN) --old $(LB)/cid_lane.v --old-def $(LB)/cid_lane.def --new $(EL)/synth.v --chains $(LB)/scan_chains.txt \
	  --plan $(EL)/function/plan.tcl --chains-out $(EL)/scan_chains.txt --report $(EL)/function/report.txt > $(EL)/function/plan.log
	LANE_BUILD=$(EL) $(call layout,flow/lane/function_eco.tcl,$(EL)/8_function.log)

eco-function: $(EL)/8_route.odb

# the stage's judgement of the same result, with one router violation added to its report, must refuse it
eco-function-bad: $(EL)/8_route.odb
	rm -rf $(EL)/function_bad && mkdir -p $(EL)/function_bad
	cat $(EL)/8_function_drc.rpt tests/cases/router_violation.rpt > $(EL)/function_bad/drc.rpt
	if LANE_BUILD=$(EL) FUNCTION_ECO_DRC=$(EL)/function_bad/drc.rpt $(call layout,flow/lane/function_eco.tcl,$(EL)/function_bad/check.log); then \
	  echo "the functional ECO passed a result with a router violation"; exit 1; fi
	grep -q "function eco: 1 router violations" $(EL)/function_bad/check.log

# the base's timing ECO, final and abstract stages on the changed layout
EL_FINAL_SPEF = $(foreach corner,slow typ fast,$(EL)/cid_lane_$(corner).spef)

$(EL)/eco.hash: $(EL)/8_route.odb FORCE
	@$(STAMP) $@ $< flow/lane/eco.tcl flow/eco.tcl flow/extract.tcl $(LANE_SETTINGS) $(LANE_SDC) $(LANE_SHIFT_SDC)

$(EL)/9_eco.odb $(EL)/eco_changes.txt &: $(EL)/eco.hash
	rm -rf $(EL)/eco && mkdir -p $(EL)/eco
	$(call extract,$(EL)/8_route.def,$(LANE_LEFS),$(EL)/eco/before,$(EL)/eco/extract_before.log)
	LANE_BUILD=$(EL) ECO_STEP=repair $(call layout,flow/lane/eco.tcl,$(EL)/9_eco_repair.log)
	$(call extract,$(EL)/eco/repaired.def,$(LANE_LEFS),$(EL)/eco/after,$(EL)/eco/extract_after.log)
	LANE_BUILD=$(EL) ECO_STEP=check $(call layout,flow/lane/eco.tcl,$(EL)/9_eco_check.log)

$(EL)/final.hash: $(EL)/9_eco.odb FORCE
	@$(STAMP) $@ $< flow/lane/final.tcl flow/extract.tcl $(LANE_SETTINGS) $(LANE_SDC)

$(EL)/cid_lane.def $(EL)/cid_lane.v $(EL)/cid_lane.spef $(EL_FINAL_SPEF) &: $(EL)/final.hash
	LANE_BUILD=$(EL) $(call layout,flow/lane/final.tcl,$(EL)/10_final.log)
	$(call extract,$(EL)/cid_lane.def,$(LANE_LEFS),$(EL)/cid_lane,$(EL)/10_extract.log)

$(EL)/cid_lane.gds: $(EL)/cid_lane.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds) \
	  --allow-empty 'RM_IHPSG13_2P_BITKIT_.*' --out $@.tmp > $(EL)/10_gds.log 2>&1
	mv $@.tmp $@

# the lane's views: Liberty per corner from sign-off's extraction of the changed layout, and a LEF that must equal
# release 1.1's, since pins and outline are frozen
$(EL)/abstract.hash: $(EL)/cid_lane.def $(EL_FINAL_SPEF) FORCE
	@$(STAMP) $@ $< $(EL_FINAL_SPEF) flow/lane/abstract.tcl $(LANE_SETTINGS) $(LANE_SDC)

$(EL)/cid_lane.lef $(EL)/cid_lane_slow.lib $(EL)/cid_lane_typ.lib $(EL)/cid_lane_fast.lib &: $(EL)/abstract.hash $(LB)/cid_lane.lef
	for corner in slow typ fast; do \
	  CORNER=$$corner LANE_BUILD=$(EL) $(call layout,flow/lane/abstract.tcl,$(EL)/6_abstract_$$corner.log) || exit 1; \
	done
	cmp $(EL)/cid_lane.lef $(LB)/cid_lane.lef || (echo "the changed lane's LEF differs from release 1.1's"; exit 1)

eco-lane: $(EL)/cid_lane.gds $(EL)/cid_lane.lef

.PHONY: eco-function eco-function-bad eco-lane

# the top: its own database stays release 1.1's; the changed lane's views, netlist and GDS take the lane's place
ET = $(ECO_BUILD)/cid_top
ECO_TOP_RTL = $(addprefix $(ES)/,$(TOP_RTL))
ECO_TOP_VIEWS = MACRO_LEF="$(SRAM_DIR)/lef/$(TOP_SRAM).lef $(EL)/cid_lane.lef" \
  MACRO_LIB_SLOW="$(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(EL)/cid_lane_slow.lib" \
  MACRO_LIB_FAST="$(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(EL)/cid_lane_fast.lib" \
  BLACKBOX=cid_lane

# the patched RTL synthesized on the changed lane's views, the netlist that sign-off compares the top with
$(ET)/synth.hash: $(ES)/applied $(EL)/cid_lane_slow.lib FORCE
	@mkdir -p $(ET)
	@$(STAMP) $@ --text "$(ECO_TOP_RTL)" $(ECO_TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(EL)/cid_lane_slow.lib

$(ET)/rtl.f: $(ET)/synth.hash
	printf '%s\n' $(ECO_TOP_RTL) > $@

$(ET)/synth.v: $(ET)/synth.hash $(ET)/rtl.f
	rm -rf $(ET)/stages
	$(ECO_TOP_VIEWS) $(call synthesize,cid_top,$(ET)/rtl.f,$(TOP_SDC),$@.tmp,$(ET)/stages,$(ET)/synth.log)
	mv $@.tmp $@

# the top's final database is release 1.1's, copied, with no ECO stage of its own
$(ET)/final.def: $(TB)/final.def
	mkdir -p $(ET)
	cp $< $@

$(ET)/final.gds: $(ET)/final.def $(EL)/cid_lane.gds $(EL)/cid_lane.lef flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ET)/final.def --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(abspath $(EL)/cid_lane.lef) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(TOP_SRAM).gds $(EL)/cid_lane.gds \
	  --allow-empty 'RM_IHPSG13_.P_BITKIT_.*' --out $@.tmp > $(ET)/final_gds.log 2>&1
	mv $@.tmp $@

eco-top: $(ET)/synth.v $(ET)/final.gds

# the project's own checks on the changed layouts: scan shift through every chain, the four-state check, flat
# timing with the Gray-bus targets, and the floorplan and scan targets
ECO_FLAT = TOP_BUILD=$(ET) TOP_NETLIST=$(TB)/final.v TOP_SPEF_SLOW=$(TB)/final_slow.spef TOP_SPEF_FAST=$(TB)/final_fast.spef \
  LANE_NETLIST=$(EL)/cid_lane.v LANE_SPEF_SLOW=$(EL)/cid_lane_slow.spef LANE_SPEF_FAST=$(EL)/cid_lane_fast.spef \
  FLAT_GRAY_REPORT=runs/eco_top_gray_buses.txt FLAT_CLOCK_REPORT=runs/eco_top_clocks.txt

eco-checks: $(EL)/cid_lane.lef $(ET)/final.gds
	$(MAKE) scan_shift scan_shift-bad SCAN_NETLIST=$(EL)/cid_lane.v SCAN_CHAINS=$(EL)/scan_chains.txt SCAN_OUT=$(EL)/scan
	$(MAKE) top-scan-shift SCAN_LANE_NETLIST=$(EL)/cid_lane.v SCAN_LANE_CHAINS=$(EL)/scan_chains.txt TOP_SCAN_OUT=$(ET)/scan
	$(MAKE) xcheck XCHECK_OUT=$(ECO_BUILD)/xcheck XCHECK_RTL="$(ECO_TOP_RTL)"
	$(MAKE) top-flat $(ECO_FLAT)
	$(CHECK_FLOORPLAN) --final --def $(EL)/cid_lane.def
	$(PYTHON) scripts/check_floorplan.py --level top --settings $(TOP_SETTINGS) \
	  --lef $(CELL_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(EL)/cid_lane.lef --final --def $(TB)/final.def
	$(MAKE) eco-function-bad eco-top-same

.PHONY: eco-top eco-checks

# the lane configuration's [frozen] except list, written from the stages' reports and committed with them
eco-frozen: $(EL)/function_changes.txt $(EL)/eco_changes.txt flow/frozen_except.py
	$(PYTHON) flow/frozen_except.py --changes $(EL)/function_changes.txt --plan $(EL)/function/report.txt \
	  --repair $(EL)/eco_changes.txt --out signoff/cid_lane_eco.except.toml

.PHONY: eco-frozen

# the hunt loop's slack in both releases, on sign-off's extraction of each final lane
runs/hunt_loop.txt: $(LB)/9_eco.odb $(LB)/cid_lane_slow.spef $(EL)/9_eco.odb $(EL)/cid_lane_slow.spef flow/lane/hunt_loop.tcl
	{ echo "Hunt loop of cid_lane, slow corner, sign-off's extraction: release 1.1 ($(LB)) and release 1.2 ($(EL))"; \
	  echo "written by flow/lane/hunt_loop.tcl (make runs/hunt_loop.txt)"; \
	  for build in $(LB) $(EL); do LANE_BUILD=$$build $(PNR) flow/lane/hunt_loop.tcl | grep "^hunt loop: " || exit 1; done; } > $@.tmp
	mv $@.tmp $@

# hand-off views of the current release, 1.2, and of release 1.1 beside them
handoff: eco-lane eco-top
	$(MAKE) handoff-views HANDOFF_LANE=$(EL) HANDOFF_TOP_GDS=$(ET)/final.gds HANDOFF_GRAY_REPORT=runs/eco_top_gray_buses.txt \
	  HANDOFF_CLOCK_REPORT=runs/eco_top_clocks.txt HANDOFF_FLAT="$(ECO_FLAT)"

handoff-1.1: final abstract top-gds
	$(MAKE) handoff-views HANDOFF=build/handoff_1.1

.PHONY: handoff handoff-1.1

# the top's final DEF is release 1.1's, byte for byte, and a copy with one cell moved by a site must fail
eco-top-same: $(ET)/final.def
	cmp $(ET)/final.def $(TB)/final.def
	rm -rf $(ET)/same_bad && mkdir -p $(ET)/same_bad
	awk '!done && /PLACED \( [0-9]+ [0-9]+ \)/ && /^    - / { match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9) + 480; \
	  $$0 = substr($$0, 1, RSTART - 1) "PLACED ( " x substr($$0, RSTART + RLENGTH); done = 1 } { print }' $(ET)/final.def > $(ET)/same_bad/final.def
	if cmp -s $(ET)/same_bad/final.def $(TB)/final.def; then echo "eco-top-same passed a moved cell"; exit 1; fi

.PHONY: eco-top-same
