SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

# kit views
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_2P_512x32_c2_bm_bist
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export LIB_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_LEF = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export MACRO_LIB_SLOW = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export MACRO_LIB_TYP = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export MACRO_LIB_FAST = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export THREADS

PYTHON ?= python3
STAMP = $(PYTHON) flow/stamp.py

# lane partition
export LANE_BUILD = build/cid_lane
LB = $(LANE_BUILD)
LANE_DESIGN = designs/cid_lane.json
LANE_RTL ?= $(shell $(PYTHON) flow/design_files.py $(LANE_DESIGN))
LANE_SDC = constraints/cid_lane_func.sdc
LANE_SETTINGS = flow/lane/settings.tcl

.PHONY: all lane synth floorplan scan pdn global_place place abstract equiv check_floorplan picture ci bench early FORCE

all: place abstract

lane: place

# synthesis
$(LB)/synth.hash: FORCE
	@mkdir -p $(LB)
	@$(STAMP) $@ --text "$(LANE_RTL)" $(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) tools/tools.mk

$(LB)/rtl.f: $(LB)/synth.hash
	printf '%s\n' $(LANE_RTL) > $@

$(LB)/synth.v: $(LB)/synth.hash $(LB)/rtl.f
	rm -rf $(LB)/stages
	$(call synthesize,cid_lane,$(LB)/rtl.f,$(LANE_SDC),$@.tmp,$(LB)/stages,$(LB)/synth.log)
	mv $@.tmp $@

synth: $(LB)/synth.v

# floorplan
$(LB)/floorplan.hash: $(LB)/synth.v FORCE
	@$(STAMP) $@ $< flow/lane/floorplan.tcl $(LANE_SETTINGS) $(LANE_SDC)

$(LB)/1_floorplan.odb: $(LB)/floorplan.hash
	$(call layout,flow/lane/floorplan.tcl,$(LB)/1_floorplan.log)

floorplan: $(LB)/1_floorplan.odb

# scan swap
$(LB)/scan.hash: $(LB)/1_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/lane/scan.tcl $(LANE_SETTINGS)

$(LB)/2_scan.odb: $(LB)/scan.hash
	$(call layout,flow/lane/scan.tcl,$(LB)/2_scan.log)

scan: $(LB)/2_scan.odb

# power grid
$(LB)/pdn.hash: $(LB)/2_scan.odb FORCE
	@$(STAMP) $@ $< flow/lane/pdn.tcl $(LANE_SETTINGS)

$(LB)/3_pdn.odb: $(LB)/pdn.hash
	$(call layout,flow/lane/pdn.tcl,$(LB)/3_pdn.log)

pdn: $(LB)/3_pdn.odb

# global placement, scan stitching and the stage checks
$(LB)/global_place.hash: $(LB)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/lane/global_place.tcl flow/lane/stitch.tcl $(LANE_SETTINGS) $(LANE_SDC)

$(LB)/4_global_place.odb: $(LB)/global_place.hash
	$(call layout,flow/lane/global_place.tcl,$(LB)/4_global_place.log)

global_place: $(LB)/4_global_place.odb

# detailed placement with timing repair
$(LB)/place.hash: $(LB)/4_global_place.odb FORCE
	@$(STAMP) $@ $< flow/lane/place.tcl $(LANE_SETTINGS) $(LANE_SDC)

$(LB)/5_place.odb: $(LB)/place.hash
	$(call layout,flow/lane/place.tcl,$(LB)/5_place.log)

place: $(LB)/5_place.odb

# abstract for the top: LEF and one Liberty view per corner
$(LB)/abstract.hash: $(LB)/5_place.odb FORCE
	@$(STAMP) $@ $< flow/lane/abstract.tcl $(LANE_SETTINGS) $(LANE_SDC)

$(LB)/cid_lane.lef: $(LB)/abstract.hash
	for corner in slow typ fast; do \
	  CORNER=$$corner $(call layout,flow/lane/abstract.tcl,$(LB)/6_abstract_$$corner.log) || exit 1; \
	done

abstract: $(LB)/cid_lane.lef

# equivalence of the globally placed netlist with the RTL
$(LB)/equiv/equiv.ok: $(LB)/4_global_place.odb $(LB)/rtl.f $(EQUIV_JOB)
	rm -rf $(LB)/equiv && mkdir -p $(LB)/equiv/in
	$(call layout,flow/lane/netlist.tcl,$(LB)/4_netlist.log)
	$(call reference,cid_lane,$(LB)/rtl.f,$(LB)/equiv/in/ref.v,scan_out) > $(LB)/equiv/ref.log 2>&1
	$(PYTHON) $(EQUIV_JOB) $(LB) > $(LB)/equiv/job.yaml
	$(call equivalence,$(LB)/equiv,job.yaml,equiv.log)
	touch $@

equiv: $(LB)/equiv/equiv.ok

# floorplan and scan targets
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings $(LANE_SETTINGS) --lef $(CELL_LEF) $(MACRO_LEF)

$(LB)/4_global_place.def: $(LB)/4_global_place.odb

check_floorplan: $(LB)/4_global_place.def
	$(CHECK_FLOORPLAN) --def $<

# sign-off runs
bench:
	signoff run signoff/cid_top.toml --only lock,design,bench

early: $(LB)/5_place.odb
	signoff run signoff/cid_lane.toml --early $(LB)/PLACED.def

-include flow/top.mk

ci:
	signoff run signoff/cid_lane.toml --only lock,design,bench
	signoff run signoff/cid_top.toml --only lock,design,bench
	$(MAKE) global_place
	$(MAKE) equiv
	signoff run signoff/cid_lane.toml --early $(LB)/4_global_place.def
	$(MAKE) top-early
	$(CHECK_FLOORPLAN) --def $(LB)/4_global_place.def
	$(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad.def > $(LB)/floorplan_bad.log; test $$? -eq 1
	grep -q "not MX (FS)" $(LB)/floorplan_bad.log

FORCE:

# picture of the placed lane
$(LB)/placed.png: $(LB)/5_place.odb flow/lane/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) flow/lane/picture.tcl > $(LB)/picture.log 2>&1

picture: $(LB)/placed.png
