# release 2.1: the patches in eco/ applied to copies of release 2.0's sources under build/eco/src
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

# the patched RTL synthesized by the project's synthesis script, the netlist that the change is proved against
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

# the metal-only change on release 2.0's final routed lane: spares joined by metal, touched nets routed again
$(EL)/metal.hash: $(LB)/9_eco.odb $(LB)/scan_chains.txt FORCE
	@mkdir -p $(EL)
	@$(STAMP) $@ $(LB)/9_eco.odb $(LB)/scan_chains.txt flow/lane/metal_eco.tcl flow/lane/metal_eco_plan.tcl $(LANE_SETTINGS)

$(EL)/9_eco.odb $(EL)/scan_chains.txt $(EL)/metal_changes.txt &: $(EL)/metal.hash
	rm -rf $(EL)/metal
	LANE_BUILD=$(EL) METAL_ECO_INPUT=$(LB)/9_eco.odb METAL_ECO_CHAINS=$(LB)/scan_chains.txt \
	  $(call layout,flow/lane/metal_eco.tcl,$(EL)/9_metal_eco.log)

eco-metal: $(EL)/9_eco.odb

# final netlist, DEF, extraction, GDS and views of the changed lane, by the base flow's own stages
EL_FINAL_SPEF = $(foreach corner,slow typ fast,$(EL)/cid_lane_$(corner).spef)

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

# Liberty per corner, each in a session of its own, and a LEF that must equal release 2.0's
$(EL)/abstract.hash: $(EL)/cid_lane.def $(EL_FINAL_SPEF) FORCE
	@$(STAMP) $@ $< $(EL_FINAL_SPEF) flow/lane/abstract.tcl $(LANE_SETTINGS) $(LANE_SDC)

$(EL)/cid_lane.lef $(EL)/cid_lane_slow.lib $(EL)/cid_lane_typ.lib $(EL)/cid_lane_fast.lib &: $(EL)/abstract.hash $(LB)/cid_lane.lef
	for corner in slow typ fast; do \
	  CORNER=$$corner LANE_BUILD=$(EL) $(call layout,flow/lane/abstract.tcl,$(EL)/6_abstract_$$corner.log) || exit 1; \
	done
	cmp $(EL)/cid_lane.lef $(LB)/cid_lane.lef || (echo "the changed lane's LEF differs from release 2.0's"; exit 1)

eco-lane: $(EL)/cid_lane.gds $(EL)/cid_lane.lef

.PHONY: eco-synth eco-metal eco-lane

# the top: its own database stays release 2.0's, and the changed lane's views, netlist and GDS take the lane's place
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

# the top's final layout is release 2.0's, copied, merged with the changed lane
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

.PHONY: eco-top

# the stage must refuse a plan that clocks the spare flop from a gated leaf or on the falling edge, or resets it
# with the core domain
METAL_ECO_BAD = gated_leaf:"clknet_leaf_0__00269_ is not an ungated leaf of rclk" \
  falling_leaf:"_10094_ is a falling-edge leaf of rclk" core_reset:"net1356 is the reset of u_cclk_reset.stage2"

eco-metal-bad: $(LB)/9_eco.odb $(LB)/scan_chains.txt
	rm -rf $(ECO_BUILD)/metal_bad
	for case in $(METAL_ECO_BAD); do \
	  name=$${case%%:*}; message=$${case#*:}; folder=$(ECO_BUILD)/metal_bad/$$name; mkdir -p $$folder; \
	  if LANE_BUILD=$$folder METAL_ECO_PLAN=tests/cases/metal_eco_$$name.tcl METAL_ECO_INPUT=$(LB)/9_eco.odb \
	    METAL_ECO_CHAINS=$(LB)/scan_chains.txt $(call layout,flow/lane/metal_eco.tcl,$$folder/stage.log); then \
	    echo "the metal-only stage passed the plan $$name"; exit 1; fi; \
	  grep -q "$$message" $$folder/stage.log || { echo "the plan $$name did not stop on: $$message"; exit 1; }; \
	done

# the used spares, judged against the islands' rules, and the changed lane judged as if no spare were used,
# which must fail the tie-off on the used flop's pins
ECO_USED_SPARES = $(shell sed -n 's/^set metal_eco_spares {\(.*\)}$$/\1/p' flow/lane/metal_eco_plan.tcl)

eco-spares: $(EL)/cid_lane.def flow/spares.py
	$(SPARES) check --level lane --def $< --lef $(LANE_SPARE_LEFS) --settings $(LANE_SETTINGS) --used $(ECO_USED_SPARES)

eco-spares-bad: $(EL)/cid_lane.def flow/spares.py
	mkdir -p $(ECO_BUILD)/spares_bad
	$(SPARES) check --level lane --def $< --lef $(LANE_SPARE_LEFS) --settings $(LANE_SETTINGS) \
	  > $(ECO_BUILD)/spares_bad/check.log; test $$? -eq 1
	grep -q "^tie-off: spare_i04_dff_0/D is on net u_regs_copy.cfg_seen_q, which no single tie of island i04 drives$$" \
	  $(ECO_BUILD)/spares_bad/check.log

runs/spares_cid_lane_eco.csv: $(EL)/cid_lane.def flow/spares.py flow/lane/metal_eco_plan.tcl
	$(SPARES) map --level lane --def $< --out $@ --used $(ECO_USED_SPARES)

# the top's final DEF is release 2.0's, byte for byte, and a copy with one cell moved by a site must fail
eco-top-same: $(ET)/final.def
	cmp $(ET)/final.def $(TB)/final.def
	rm -rf $(ET)/same_bad && mkdir -p $(ET)/same_bad
	awk '!done && /PLACED \( [0-9]+ [0-9]+ \)/ && /^    - / { match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9) + 480; \
	  $$0 = substr($$0, 1, RSTART - 1) "PLACED ( " x substr($$0, RSTART + RLENGTH); done = 1 } { print }' $(ET)/final.def > $(ET)/same_bad/final.def
	if cmp -s $(ET)/same_bad/final.def $(TB)/final.def; then echo "eco-top-same passed a moved cell"; exit 1; fi

# the hunt loop of both releases' final lanes
runs/eco_hunt_loop.txt: $(LB)/9_eco.odb $(LB)/cid_lane_slow.spef $(EL)/9_eco.odb $(EL)/cid_lane_slow.spef flow/lane/hunt_loop.tcl
	{ echo "Hunt loop of cid_lane, slow corner, sign-off's extraction: release 2.0 ($(LB)) and release 2.1 ($(EL))"; \
	  echo "written by flow/lane/hunt_loop.tcl (make runs/eco_hunt_loop.txt)"; \
	  for build in $(LB) $(EL); do LANE_BUILD=$$build $(PNR) flow/lane/hunt_loop.tcl | grep "^hunt loop: " || exit 1; done; } > $@.tmp
	mv $@.tmp $@

# the project's own checks on the changed layouts: scan shift through every chain with the spare flop in chain 5,
# the four-state check of the patched RTL, flat timing with the Gray-bus and clock targets, floorplan and scan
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
	  --lef $(CELL_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(EL)/cid_lane.lef --final --def $(ET)/final.def
	$(MAKE) eco-metal-bad eco-spares eco-spares-bad eco-top-same runs/spares_cid_lane_eco.csv runs/eco_hunt_loop.txt

.PHONY: eco-metal-bad eco-spares eco-spares-bad eco-top-same eco-checks

# the paths through the used spares and the clock arrivals beside them, before and after the change
runs/eco_spare_paths.txt: $(LB)/cid_lane_slow.spef $(EL)/cid_lane_slow.spef flow/lane/metal_eco_paths.tcl flow/lane/metal_eco_plan.tcl
	{ echo "Paths through the used spares of cid_lane on sign-off's extraction, setup at the slow corner and hold at the fast"; \
	  echo "written by flow/lane/metal_eco_paths.tcl (make runs/eco_spare_paths.txt) from $(LB) (release 2.0) and $(EL) (release 2.1)"; \
	  for corner in slow fast; do \
	    METAL_ECO_BEFORE=1 CORNER=$$corner LANE_BUILD=$(LB) $(PNR) flow/lane/metal_eco_paths.tcl | grep "^spare path: " || exit 1; \
	    CORNER=$$corner LANE_BUILD=$(EL) $(PNR) flow/lane/metal_eco_paths.tcl | grep "^spare path: " || exit 1; \
	  done; } > $@.tmp
	mv $@.tmp $@

# hand-off views of the current release, 2.1: the changed lane's views, whose LEF eco-lane holds to release 2.0's,
# the top's merged GDS and views on them, the spare maps with the used spares marked, and the lists of changed masks
handoff: eco-lane eco-top masks
	$(MAKE) handoff-views HANDOFF_LANE=$(EL) HANDOFF_TOP_GDS=$(ET)/final.gds HANDOFF_GRAY_REPORT=runs/eco_top_gray_buses.txt \
	  HANDOFF_CLOCK_REPORT=runs/eco_top_clocks.txt HANDOFF_FLAT="$(ECO_FLAT)" HANDOFF_USED_SPARES="$(ECO_USED_SPARES)" \
	  HANDOFF_MASK_DIR=$(ECO_BUILD)

.PHONY: handoff
