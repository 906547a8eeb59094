SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

# kit views
ifeq ($(PDK_ROOT),)
$(error PDK_ROOT must name the folder that holds the ihp-sg13g2 kit)
endif
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the flow scripts' folder that holds platforms/ihp-sg13g2)
endif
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
PYTHON_EXE ?= python3
STAMP = $(PYTHON) flow/stamp.py

# sign-off's extraction of a routed DEF, made with the open tool that sign-off runs, into STEM_slow.spef,
# STEM_typ.spef and STEM_fast.spef: $(call extract,DEF,LEFS,STEM,LOG)
extract = EXTRACT_DEF=$(1) EXTRACT_LEFS="$(2)" EXTRACT_SPEF=$(3) openroad -no_splash -exit -threads $(THREADS) flow/extract.tcl > $(4) 2>&1

# lane partition
export LANE_BUILD = build/cid_lane
LB = $(LANE_BUILD)
LANE_DESIGN = designs/cid_lane.json
LANE_RTL ?= $(shell $(PYTHON) flow/design_files.py $(LANE_DESIGN))
LANE_SDC = constraints/cid_lane_func.sdc
LANE_SHIFT_SDC = constraints/cid_lane_shift.sdc
LANE_SETTINGS = flow/lane/settings.tcl
LANE_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)

.PHONY: excerpts signoff check_floorplan_final check_floorplan-bad check_floorplan-util-bad scan_shift-bad xcheck xcheck-bad all lane synth floorplan scan pdn global_place place cts global_route route eco eco-bad final abstract scan_shift equiv check_floorplan picture ci bench early FORCE

all: final abstract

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
	@$(STAMP) $@ $< flow/lane/floorplan.tcl flow/spares.tcl flow/pins.tcl constraints/cid_lane.pins $(LANE_SETTINGS) $(LANE_SDC)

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
	@$(STAMP) $@ $< flow/lane/global_place.tcl flow/lane/gray_buses.tcl flow/lane/stitch.tcl flow/spares.tcl $(LANE_SETTINGS) $(LANE_SDC)

$(LB)/4_global_place.odb $(LB)/4_global_place.def $(LB)/scan_chains.txt &: $(LB)/global_place.hash
	$(call layout,flow/lane/global_place.tcl,$(LB)/4_global_place.log)

global_place: $(LB)/4_global_place.odb

# detailed placement with timing repair
$(LB)/place.hash: $(LB)/4_global_place.odb FORCE
	@$(STAMP) $@ $< flow/lane/place.tcl $(LANE_SETTINGS) $(LANE_SDC)

$(LB)/5_place.odb $(LB)/5_place.def $(LB)/PLACED.def &: $(LB)/place.hash
	$(call layout,flow/lane/place.tcl,$(LB)/5_place.log)

place: $(LB)/5_place.odb

# clock trees, then setup and hold repair at both corners
$(LB)/cts.hash: $(LB)/5_place.odb FORCE
	@$(STAMP) $@ $< flow/lane/cts.tcl $(LANE_SETTINGS) $(LANE_SDC)

$(LB)/6_cts.odb: $(LB)/cts.hash
	$(call layout,flow/lane/cts.tcl,$(LB)/6_cts.log)

cts: $(LB)/6_cts.odb

# global route, repairs on its parasitics, antennas
$(LB)/global_route.hash: $(LB)/6_cts.odb FORCE
	@$(STAMP) $@ $< flow/lane/global_route.tcl $(ROUTE_HOOKS) $(LANE_SETTINGS) $(LANE_SDC)

$(LB)/7_global_route.odb: $(LB)/global_route.hash
	$(call layout,flow/lane/global_route.tcl,$(LB)/7_global_route.log)

global_route: $(LB)/7_global_route.odb

# fill and detailed route
$(LB)/route.hash: $(LB)/7_global_route.odb FORCE
	@$(STAMP) $@ $< flow/lane/route.tcl $(LANE_SETTINGS) $(LANE_SDC)

$(LB)/8_route.odb: $(LB)/route.hash
	$(call layout,flow/lane/route.tcl,$(LB)/8_route.log)

route: $(LB)/8_route.odb

# ECO on the routed database: repairs on sign-off's parasitics and incremental routing, then sign-off's parasitics
# again for the check, or the database unchanged
$(LB)/eco.hash: $(LB)/8_route.odb FORCE
	@$(STAMP) $@ $< flow/lane/eco.tcl flow/eco.tcl flow/extract.tcl $(LANE_SETTINGS) $(LANE_SDC) $(LANE_SHIFT_SDC)

$(LB)/9_eco.odb $(LB)/eco_changes.txt &: $(LB)/eco.hash
	rm -rf $(LB)/eco && mkdir -p $(LB)/eco
	$(call extract,$(LB)/8_route.def,$(LANE_LEFS),$(LB)/eco/before,$(LB)/eco/extract_before.log)
	ECO_STEP=repair $(call layout,flow/lane/eco.tcl,$(LB)/9_eco_repair.log)
	$(call extract,$(LB)/eco/repaired.def,$(LANE_LEFS),$(LB)/eco/after,$(LB)/eco/extract_after.log)
	ECO_STEP=check $(call layout,flow/lane/eco.tcl,$(LB)/9_eco_check.log)

eco: $(LB)/9_eco.odb

# the check of the same result, with the repair said to have left a router violation, must refuse it
eco-bad: $(LB)/9_eco.odb
	rm -rf $(LB)/eco_bad && cp -r $(LB)/eco $(LB)/eco_bad
	sed -i 's/^set violations 0$$/set violations 1/' $(LB)/eco_bad/repair.tcl
	if ECO_FOLDER=$(LB)/eco_bad ECO_STEP=check $(call layout,flow/lane/eco.tcl,$(LB)/eco_bad/check.log); then \
	  echo "the ECO passed a result with a router violation"; exit 1; fi
	grep -q "eco: 1 router violations" $(LB)/eco_bad/check.log

# final netlist and DEF, sign-off's extraction of that DEF at each corner, GDS with the cell and memory layouts merged
LANE_FINAL_SPEF = $(foreach corner,slow typ fast,$(LB)/cid_lane_$(corner).spef)

$(LB)/cid_lane.def $(LB)/cid_lane.v $(LB)/cid_lane.spef $(LANE_FINAL_SPEF) &: $(LB)/9_eco.odb flow/lane/final.tcl flow/extract.tcl
	$(call layout,flow/lane/final.tcl,$(LB)/10_final.log)
	$(call extract,$(LB)/cid_lane.def,$(LANE_LEFS),$(LB)/cid_lane,$(LB)/10_extract.log)

$(LB)/cid_lane.gds: $(LB)/cid_lane.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds) \
	  --allow-empty 'RM_IHPSG13_2P_BITKIT_.*' --out $@.tmp > $(LB)/10_gds.log 2>&1
	mv $@.tmp $@

final: $(LB)/cid_lane.gds

# abstract for the top: LEF and one Liberty view per corner, each written in a session of its own from sign-off's
# parasitics of that corner
$(LB)/abstract.hash: $(LB)/cid_lane.def $(LANE_FINAL_SPEF) FORCE
	@$(STAMP) $@ $< $(LANE_FINAL_SPEF) flow/lane/abstract.tcl $(LANE_SETTINGS) $(LANE_SDC)

$(LB)/cid_lane.lef $(LB)/cid_lane_slow.lib $(LB)/cid_lane_typ.lib $(LB)/cid_lane_fast.lib &: $(LB)/abstract.hash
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

# shift through every scan chain of the final netlist
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/verilog/$(cell).v)
SCAN_NETLIST ?= $(LB)/cid_lane.v
SCAN_CHAINS ?= $(LB)/scan_chains.txt
SCAN_OUT ?= $(LB)/scan

scan_shift: $(SCAN_NETLIST) $(SCAN_CHAINS) flow/scan_shift.py
	$(PYTHON) flow/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_OUT) \
	  --cells $(CELL_MODELS)/sg13g2_stdcell.v --models $(CELL_MODELS)/sg13g2_udp.v $(SRAM_MODELS)
	$(call simulate,$(SCAN_OUT)/files.f,scan_shift_tb,$(SCAN_OUT)/sim.log) || (tail -25 $(SCAN_OUT)/sim.log; exit 1)
	grep "SCAN PASS" $(SCAN_OUT)/sim.log

# the same shift with two flops of chain 1 listed in each other's place must fail
scan_shift-bad: $(SCAN_NETLIST) $(SCAN_CHAINS) flow/scan_shift.py
	mkdir -p $(SCAN_OUT)-bad
	awk '$$1 == 1 && ++seen == 1 { held = $$0; next } $$1 == 1 && seen == 2 { print; print held; next } { print }' $(SCAN_CHAINS) > $(SCAN_OUT)-bad/chains.txt
	if $(MAKE) -s scan_shift SCAN_CHAINS=$(SCAN_OUT)-bad/chains.txt SCAN_OUT=$(SCAN_OUT)-bad/out > $(SCAN_OUT)-bad/make.log 2>&1; then \
	  echo "scan_shift passed a wrong chain order"; exit 1; fi
	grep -q "SCAN FAIL" $(SCAN_OUT)-bad/out/sim.log

# floorplan and scan targets
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings $(LANE_SETTINGS) --lef $(CELL_LEF) $(MACRO_LEF)

check_floorplan: $(LB)/4_global_place.def
	$(CHECK_FLOORPLAN) --def $<

check_floorplan_final: $(LB)/cid_lane.def
	$(CHECK_FLOORPLAN) --final --def $<

# a copy 20 sites wider than the frozen outline must fail
check_floorplan-bad: $(LB)/4_global_place.def
	awk '/^DIEAREA / { $$7 += 9600 } { print }' $< > $(LB)/outline_bad.def
	$(CHECK_FLOORPLAN) --def $(LB)/outline_bad.def > $(LB)/outline_bad.log; test $$? -eq 1
	grep -q "die is 1190.88 x 1000.00 um from (0.00, 0.00), not the frozen outline of 1181.28 x 1000.00 um" $(LB)/outline_bad.log

# a copy with every eighth function cell placed twice fills the core past the waiver's ceiling, so it must fail
check_floorplan-util-bad: $(LB)/4_global_place.def
	awk '/^COMPONENTS /{ cells = 1 } /^END COMPONENTS/{ cells = 0 } { print } \
	  cells && /^ *- / && /sg13g2_/ && !/fill|decap|tap|spare_/ && ++count % 8 == 0 { sub(/- [^ ]+/, "&_twice"); print }' $< > $(LB)/util_bad.def
	$(CHECK_FLOORPLAN) --def $(LB)/util_bad.def > $(LB)/util_bad.log; test $$? -eq 1
	grep -q "is more than one point from 52%, above the waiver's 54.0%" $(LB)/util_bad.log

# a copy whose spare flop spare_i00_dff_0 has its clock off the island's tie is no idle spare, so it must fail as
# a scan flop in no chain
check_floorplan-spare-bad: $(LB)/4_global_place.def
	awk '/^NETS /{ nets = 1 } /^END NETS/{ nets = 0 } nets { sub(/ \( spare_i00_dff_0 CLK \)/, "") } { print }' $< > $(LB)/spare_bad.def
	$(CHECK_FLOORPLAN) --def $(LB)/spare_bad.def > $(LB)/spare_bad.log; test $$? -eq 1
	grep -q "1 scan flops in no chain, such as spare_i00_dff_0" $(LB)/spare_bad.log

# sign-off runs
# short excerpts of the last full sign-off run of each level, and of the function checks run again after a bench change
EXCERPT_REPORTS = build/signoff/cid_lane/report.json build/signoff/cid_top/report.json \
  $(wildcard build/signoff/lane_release/report.json build/signoff/top_release/report.json) \
  $(wildcard build/signoff/lane_function/report.json build/signoff/top_function/report.json)

excerpts: $(EXCERPT_REPORTS) flow/excerpts.py
	$(PYTHON) flow/excerpts.py $(EXCERPT_REPORTS) --out runs/signoff_excerpts.rst

# every level from the sources to GDS, the project's own checks, then the sign-off command on the lane and then on
# the top, whose run reads the lane's verdict, and the power breakdown on sign-off's activity
SIGNOFF_JOBS ?= 14
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

signoff: final abstract top-gds top-sources top-flat
	$(MAKE) scan_shift scan_shift-bad top-scan-shift check_floorplan check_floorplan_final check_floorplan-bad \
	  check_floorplan-spare-bad check_floorplan-util-bad top-check-floorplan top-check-floorplan-bad top-check-outline-bad top-flat-bad top-flat-gray-bad xcheck xcheck-bad eco-bad \
	  pins pins-bad top-pins spares spares-bad top-spares runs/hunt_loop.txt runs/slack_profile.txt spare-leaves spare-leaves-bad
	signoff run signoff/cid_lane.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > build/signoff_lane.log 2>&1; lane=$$?; tail -n 3 build/signoff_lane.log; \
	signoff run signoff/cid_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > build/signoff_top.log 2>&1; top=$$?; tail -n 3 build/signoff_top.log; \
	$(MAKE) runs/power_breakdown.txt power-breakdown-bad; power=$$?; \
	test $$lane -eq 0 && test $$top -eq 0 && test $$power -eq 0

bench:
	signoff run signoff/cid_top.toml --only lock,design,bench

early: $(LB)/5_place.odb
	signoff run signoff/cid_lane.toml --early $(LB)/PLACED.def

-include flow/top.mk
include flow/power.mk
include flow/handoff.mk
include flow/spares.mk
include flow/spares_check.mk
include flow/spare_leaves.mk

# continuous integration: the bench and coverage at both levels, mutants at the top, whose bench and draw take in
# the lanes too, the lane's flow through global placement with its equivalence, early sign-off at both levels, and
# the project's own checks each with a case that must fail
CI_OUT = build/ci
CI_JOBS ?= 11

ci:
	mkdir -p $(CI_OUT)
	$(MAKE) -j3 --output-sync=target ci-function-lane ci-function-top ci-flow

# the function checks of each level and the flow half share no files, so they run side by side; the lane's
# bench and coverage take four jobs and the top's checks eleven, since the top's mutant run goes on alone once the
# others end; the lane's own mutant run (about 10 minutes on six jobs) is left to the sign-off runs, because beside
# the top's it would take CI well past 20 minutes
ci-function-lane:
	signoff run signoff/cid_lane.toml --only lock,design,bench,coverage -j 4 --out $(CI_OUT)/lane

ci-function-top:
	signoff run signoff/cid_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/top

ci-flow:
	$(MAKE) freeze-check freeze-check-bad
	$(MAKE) global_place
	$(MAKE) equiv
	signoff run signoff/cid_lane.toml --early $(LB)/4_global_place.def --out $(CI_OUT)/lane_early
	$(MAKE) top-synth
	signoff run signoff/cid_top.toml --early $(TB)/synth.v --out $(CI_OUT)/top_early
	$(CHECK_FLOORPLAN) --def $(LB)/4_global_place.def
	$(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad.def > $(CI_OUT)/floorplan_bad.log; test $$? -eq 1
	grep -q "not MX (FS)" $(CI_OUT)/floorplan_bad.log
	$(MAKE) check_floorplan-bad check_floorplan-spare-bad check_floorplan-util-bad
	$(MAKE) xcheck
	$(MAKE) xcheck-bad

.PHONY: ci ci-function-lane ci-function-top ci-flow

# RTL freeze: the digests of the frozen sources; an RTL change writes the list again in its own commit, which
# names the report, review or failing test that calls for it
FREEZE_LIST = runs/rtl_freeze.sha256

freeze-list:
	{ echo "# RTL freeze: sha256 of every RTL source, written by make freeze-list"; sha256sum rtl/*.sv; } > $(FREEZE_LIST)

freeze-check:
	grep -v '^#' $(FREEZE_LIST) | sha256sum --quiet --strict -c -
	test "$$(ls rtl/*.sv)" = "$$(grep -v '^#' $(FREEZE_LIST) | awk '{print $$2}' | sort)"

# the same check on a copy with one source changed must fail
freeze-check-bad:
	rm -rf $(CI_OUT)/freeze_bad
	mkdir -p $(CI_OUT)/freeze_bad
	cp -r rtl $(CI_OUT)/freeze_bad/rtl
	echo "// changed" >> $(CI_OUT)/freeze_bad/rtl/cid_lane_regs_copy.sv
	if (cd $(CI_OUT)/freeze_bad && grep -v '^#' $(abspath $(FREEZE_LIST)) | sha256sum --quiet --strict -c - > check.log 2>&1); then \
	  echo "freeze-check passed a changed source"; exit 1; fi
	grep -q "cid_lane_regs_copy.sv: FAILED" $(CI_OUT)/freeze_bad/check.log

.PHONY: freeze-list freeze-check freeze-check-bad

FORCE:

# pictures of the placed and the routed lane
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) flow/lane/picture.tcl

$(LB)/placed.png: $(LB)/5_place.odb flow/lane/picture.tcl
	PICTURE_DEF=$(LB)/PLACED.def PICTURE_PNG=$@ PICTURE_ROUTED=0 $(PICTURE) > $(LB)/picture_placed.log 2>&1

$(LB)/routed.png: $(LB)/cid_lane.def flow/lane/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_ROUTED=1 $(PICTURE) > $(LB)/picture_routed.log 2>&1

picture: $(LB)/placed.png $(LB)/routed.png
	mkdir -p doc/images
	cp $(LB)/placed.png doc/images/lane_placed.png
	cp $(LB)/routed.png doc/images/lane_routed.png

# four-state check that no control output is unknown after reset
XCHECK_OUT = build/xcheck
KIT_SIM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
XCHECK_RTL ?= $(shell $(PYTHON) flow/design_files.py design.json)

xcheck:
	mkdir -p $(XCHECK_OUT)
	printf '%s\n' +define+FUNCTIONAL $(KIT_SIM_MODELS) $(abspath $(XCHECK_RTL) tb/cid_xcheck_tb.sv) > $(XCHECK_OUT)/files.f
	$(call simulate,$(XCHECK_OUT)/files.f,cid_xcheck_tb,$(XCHECK_OUT)/sim.log) || (tail -25 $(XCHECK_OUT)/sim.log; exit 1)
	grep -q "^XCHECK PASS" $(XCHECK_OUT)/sim.log

# the same check on a copy whose map_valid register has lost its reset must fail
xcheck-bad:
	rm -rf $(XCHECK_OUT)-bad
	mkdir -p $(XCHECK_OUT)-bad
	cp -r rtl $(XCHECK_OUT)-bad/rtl
	patch -s -d $(XCHECK_OUT)-bad -p0 < tests/cases/xcheck_unreset_valid.patch
	if $(MAKE) -s xcheck XCHECK_OUT=$(XCHECK_OUT)-bad/out XCHECK_RTL="$(addprefix $(XCHECK_OUT)-bad/,$(XCHECK_RTL))" > $(XCHECK_OUT)-bad/make.log 2>&1; then echo "xcheck passed a bad design"; exit 1; fi
	grep -q "core control output unknown" $(XCHECK_OUT)-bad/out/sim.log
