# top level
export TOP_BUILD = build/cid_top
TB = $(TOP_BUILD)
TOP_DESIGN = design.json
TOP_RTL ?= $(shell $(PYTHON) flow/design_files.py $(TOP_DESIGN))
TOP_SDC = constraints/cid_top_func.sdc
TOP_SHIFT_SDC = constraints/cid_top_shift.sdc
TOP_SETTINGS = flow/top/settings.tcl
TOP_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
LANE_MASTER = cid_lane

# the lane is a hardened block at the top, read through its abstract
LANE_LEF ?= $(LB)/cid_lane.lef
LANE_LIB_SLOW ?= $(wildcard $(LB)/cid_lane_slow.lib)
LANE_LIB_FAST ?= $(wildcard $(LB)/cid_lane_fast.lib)
TOP_VIEWS = MACRO_LEF="$(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_LEF)" \
  MACRO_LIB_SLOW="$(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(LANE_LIB_SLOW)" \
  MACRO_LIB_FAST="$(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(LANE_LIB_FAST)" \
  BLACKBOX=cid_lane

.PHONY: top-flat-bad top-flat-gray-bad top-check-floorplan top-check-floorplan-bad top-check-outline-bad top-scan-shift top top-synth top-floorplan top-pdn top-scan top-global-place top-place top-cts top-global-route top-route top-eco top-gds top-sources top-image top-early top-early-placed top-flat

top: top-place

# synthesis, with the lanes as black boxes
$(TB)/synth.hash: FORCE
	@mkdir -p $(TB)
	@$(STAMP) $@ --text "$(TOP_RTL)" $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(LANE_LIB_SLOW)

$(TB)/rtl.f: $(TB)/synth.hash
	printf '%s\n' $(TOP_RTL) > $@

$(TB)/synth.v: $(TB)/synth.hash $(TB)/rtl.f
	rm -rf $(TB)/stages
	$(TOP_VIEWS) $(call synthesize,cid_top,$(TB)/rtl.f,$(TOP_SDC),$@.tmp,$(TB)/stages,$(TB)/synth.log)
	mv $@.tmp $@

top-synth: $(TB)/synth.v

# floorplan
$(TB)/floorplan.hash: $(TB)/synth.v FORCE
	@$(STAMP) $@ $< flow/top/floorplan.tcl flow/spares.tcl flow/pins.tcl constraints/cid_top.pins $(TOP_SETTINGS) $(TOP_SDC) $(LANE_LEF)

$(TB)/2_floorplan.odb: $(TB)/floorplan.hash
	$(TOP_VIEWS) $(call layout,flow/top/floorplan.tcl,$(TB)/2_floorplan.log)

top-floorplan: $(TB)/2_floorplan.odb

# power grid
$(TB)/pdn.hash: $(TB)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/top/pdn.tcl $(TOP_SETTINGS)

$(TB)/3_pdn.odb: $(TB)/pdn.hash
	$(TOP_VIEWS) $(call layout,flow/top/pdn.tcl,$(TB)/3_pdn.log)

top-pdn: $(TB)/3_pdn.odb

# scan swap
$(TB)/scan.hash: $(TB)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/top/scan.tcl $(TOP_SETTINGS)

$(TB)/4_scan.odb: $(TB)/scan.hash
	$(TOP_VIEWS) $(call layout,flow/top/scan.tcl,$(TB)/4_scan.log)

top-scan: $(TB)/4_scan.odb

# global placement and scan stitching
$(TB)/global_place.hash: $(TB)/4_scan.odb FORCE
	@$(STAMP) $@ $< flow/top/global_place.tcl flow/spares.tcl $(TOP_SETTINGS) $(TOP_SDC)

$(TB)/5_global_place.odb $(TB)/5_global_place.def $(TB)/scan_chains.txt &: $(TB)/global_place.hash
	$(TOP_VIEWS) $(call layout,flow/top/global_place.tcl,$(TB)/5_global_place.log)

top-global-place: $(TB)/5_global_place.odb

# detailed placement with timing repair
$(TB)/place.hash: $(TB)/5_global_place.odb FORCE
	@$(STAMP) $@ $< flow/top/place.tcl $(TOP_SETTINGS) $(TOP_SDC)

$(TB)/6_place.odb $(TB)/6_place.def &: $(TB)/place.hash
	$(TOP_VIEWS) $(call layout,flow/top/place.tcl,$(TB)/6_place.log)

top-place: $(TB)/6_place.odb

# clock trees, then setup and hold repair at both corners
$(TB)/cts.hash: $(TB)/6_place.odb FORCE
	@$(STAMP) $@ $< flow/top/cts.tcl $(TOP_SETTINGS) $(TOP_SDC) $(LANE_LIB_FAST)

$(TB)/7_cts.odb: $(TB)/cts.hash
	$(TOP_VIEWS) $(call layout,flow/top/cts.tcl,$(TB)/7_cts.log)

top-cts: $(TB)/7_cts.odb

# antenna diodes at the lanes, global route with repair at both corners, band report
$(TB)/global_route.hash: $(TB)/7_cts.odb FORCE
	@$(STAMP) $@ $< flow/top/global_route.tcl $(ROUTE_HOOKS) $(TOP_SETTINGS) $(TOP_SDC)

$(TB)/8_global_route.odb: $(TB)/global_route.hash
	$(TOP_VIEWS) $(call layout,flow/top/global_route.tcl,$(TB)/8_global_route.log)

top-global-route: $(TB)/8_global_route.odb

# detailed route, fill, and the extracted timing report
$(TB)/route.hash: $(TB)/8_global_route.odb FORCE
	@$(STAMP) $@ $< flow/top/route.tcl $(TOP_SETTINGS) $(TOP_SDC)

$(TB)/9_route.odb $(TB)/9_route.def &: $(TB)/route.hash
	$(TOP_VIEWS) $(call layout,flow/top/route.tcl,$(TB)/9_route.log)

top-route: $(TB)/9_route.odb

# ECO on the routed database, as at the lane
TOP_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_LEF)

$(TB)/eco.hash: $(TB)/9_route.odb FORCE
	@$(STAMP) $@ $< flow/top/eco.tcl flow/eco.tcl flow/extract.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(LANE_LIB_SLOW) $(LANE_LIB_FAST)

$(TB)/10_eco.odb $(TB)/eco_changes.txt &: $(TB)/eco.hash
	rm -rf $(TB)/eco && mkdir -p $(TB)/eco
	$(call extract,$(TB)/9_route.def,$(TOP_LEFS),$(TB)/eco/before,$(TB)/eco/extract_before.log)
	$(TOP_VIEWS) ECO_STEP=repair $(call layout,flow/top/eco.tcl,$(TB)/10_eco_repair.log)
	$(call extract,$(TB)/eco/repaired.def,$(TOP_LEFS),$(TB)/eco/after,$(TB)/eco/extract_after.log)
	$(TOP_VIEWS) ECO_STEP=check $(call layout,flow/top/eco.tcl,$(TB)/10_eco_check.log)

top-eco: $(TB)/10_eco.odb

# final netlist and DEF, and sign-off's extraction of that DEF at each corner
TOP_FINAL_SPEF = $(foreach corner,slow typ fast,$(TB)/final_$(corner).spef)

$(TB)/final.def $(TB)/final.v $(TOP_FINAL_SPEF) &: $(TB)/10_eco.odb flow/top/final.tcl flow/extract.tcl
	$(TOP_VIEWS) $(call layout,flow/top/final.tcl,$(TB)/11_final.log)
	$(call extract,$(TB)/final.def,$(TOP_LEFS),$(TB)/final,$(TB)/11_extract.log)

# GDS with the cells, the counter memory and the lanes merged in
# the lane's views are read as they stand and never rebuilt from here
LANE_GDS ?= $(LB)/cid_lane.gds
$(TB)/final.gds: $(TB)/final.def flow/gds.py
	test -f $(LANE_GDS)
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(abspath $(LANE_LEF)) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(TOP_SRAM).gds $(LANE_GDS) \
	  --allow-empty 'RM_IHPSG13_.P_BITKIT_.*' --out $@.tmp > $(TB)/final_gds.log 2>&1
	mv $@.tmp $@

top-gds: $(TB)/final.gds

# shift through every chain of the routed top, the four lanes' chains included
TOP_SRAM_MODELS = $(SRAM_DIR)/verilog/$(TOP_SRAM).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SCAN_LANE_NETLIST ?= $(LB)/cid_lane.v
SCAN_LANE_CHAINS ?= $(LB)/scan_chains.txt
TOP_SCAN_OUT ?= $(TB)/scan

top-scan-shift: $(TB)/final.v $(TB)/scan_chains.txt $(SCAN_LANE_NETLIST) $(SCAN_LANE_CHAINS) flow/scan_shift.py
	$(PYTHON) flow/scan_shift.py --top cid_top --netlist $(TB)/final.v --chains $(TB)/scan_chains.txt --out $(TOP_SCAN_OUT) \
	  $(foreach lane,0 1 2 3,--partition u_lane$(lane) $(shell echo $$((8 * $(lane)))) $(SCAN_LANE_NETLIST) $(SCAN_LANE_CHAINS)) \
	  --cells $(CELL_MODELS)/sg13g2_stdcell.v --models $(CELL_MODELS)/sg13g2_udp.v $(SRAM_MODELS) $(TOP_SRAM_MODELS)
	$(call simulate,$(TOP_SCAN_OUT)/files.f,scan_shift_tb,$(TOP_SCAN_OUT)/sim.log) || (tail -25 $(TOP_SCAN_OUT)/sim.log; exit 1)
	grep "SCAN PASS" $(TOP_SCAN_OUT)/sim.log

# floorplan and scan check of the placed and the routed top, and a copy with lane 2 unmirrored that must fail
CHECK_TOP_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --level top --settings $(TOP_SETTINGS) \
  --lef $(CELL_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_LEF)

top-check-floorplan: $(TB)/6_place.def $(TB)/final.def
	$(CHECK_TOP_FLOORPLAN) --def $(TB)/6_place.def
	$(CHECK_TOP_FLOORPLAN) --final --def $(TB)/final.def

top-check-floorplan-bad: $(TB)/6_place.def
	sed 's/^\(    - u_lane2 $(LANE_MASTER) .*\) FN ;/\1 N ;/' $< > $(TB)/floorplan_bad.def
	$(CHECK_TOP_FLOORPLAN) --def $(TB)/floorplan_bad.def > $(TB)/floorplan_bad.log; test $$? -eq 1
	grep -q "u_lane2 is N, not FN" $(TB)/floorplan_bad.log

# and a copy one row taller than the frozen outline
top-check-outline-bad: $(TB)/6_place.def
	awk '/^DIEAREA / { $$8 += 3780 } { print }' $< > $(TB)/outline_bad.def
	$(CHECK_TOP_FLOORPLAN) --def $(TB)/outline_bad.def > $(TB)/outline_bad.log; test $$? -eq 1
	grep -q "die is 5385.12 x 1081.08 um from (0.00, 0.00), not the frozen outline of 5385.12 x 1077.30 um" $(TB)/outline_bad.log

# supply feed points of the sign-off configuration, where the chip's straps cross the routed ones
top-sources: $(TB)/final.def flow/top/power_sources.py doc/integration.rst
	$(PYTHON) flow/top/power_sources.py --def $< --toml signoff/cid_top.common.toml --notes doc/integration.rst

# pictures of the placed and the routed top
TOP_IMAGE = $(TOP_VIEWS) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS)

$(TB)/6_place.png: $(TB)/6_place.def flow/top/image.tcl
	IMAGE_STAGE=6_place $(TOP_IMAGE) flow/top/image.tcl > $(TB)/6_image.log 2>&1

$(TB)/final.png: $(TB)/final.def flow/top/image.tcl
	IMAGE_STAGE=final $(TOP_IMAGE) flow/top/image.tcl > $(TB)/final_image.log 2>&1

doc/images/top_placed.png: $(TB)/6_place.png
	mkdir -p doc/images && cp $< $@

doc/images/top_routed.png: $(TB)/final.png
	mkdir -p doc/images && cp $< $@

top-image: doc/images/top_placed.png doc/images/top_routed.png

# sign-off's early checks: on the synthesized netlist where the top is not placed (as in CI), and on the placed top
top-early: $(TB)/synth.v
	signoff run signoff/cid_top.toml --early $<

top-early-placed: $(TB)/6_place.def
	signoff run signoff/cid_top.toml --early $<

# flat timing across the hierarchy: each level's routed netlist with its final parasitics, slow for setup, fast for hold
# placement estimates of both levels stand in with TOP_NETLIST=$(TB)/flat/top.v and TOP_SPEF_SLOW and TOP_SPEF_FAST
# both $(TB)/flat/top.spef, and the lane's likewise
LANE_PLACED ?= $(LB)/5_place.odb
TOP_NETLIST ?= $(TB)/final.v
TOP_SPEF_SLOW ?= $(TB)/final_slow.spef
TOP_SPEF_FAST ?= $(TB)/final_fast.spef
LANE_NETLIST ?= $(LB)/cid_lane.v
LANE_SPEF_SLOW ?= $(LB)/cid_lane_slow.spef
LANE_SPEF_FAST ?= $(LB)/cid_lane_fast.spef
FLAT_PROPAGATED ?= 1
FLAT_LIBS_SLOW = $(LIB_SLOW) $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(MACRO_LIB_SLOW)
FLAT_LIBS_FAST = $(LIB_FAST) $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(MACRO_LIB_FAST)
FLAT_RUN = FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_LANE_NETLIST=$(LANE_NETLIST) FLAT_PROPAGATED=$(FLAT_PROPAGATED)
FLAT_SLOW = FLAT_CORNER=slow FLAT_LIBS="$(FLAT_LIBS_SLOW)" FLAT_TOP_SPEF=$(TOP_SPEF_SLOW) FLAT_LANE_SPEF=$(LANE_SPEF_SLOW)
FLAT_FAST = FLAT_CORNER=fast FLAT_LIBS="$(FLAT_LIBS_FAST)" FLAT_TOP_SPEF=$(TOP_SPEF_FAST) FLAT_LANE_SPEF=$(LANE_SPEF_FAST)
FLAT_PARASITICS = $(TOP_SPEF_SLOW) and $(LANE_SPEF_SLOW) at the slow corner, $(TOP_SPEF_FAST) and $(LANE_SPEF_FAST) at the fast
FLAT_GRAY_REPORT ?= runs/top_gray_buses.txt
FLAT_CLOCK_REPORT ?= runs/top_clocks.txt

$(TB)/flat/top.v: $(TB)/6_place.odb flow/top/flat_views.tcl
	mkdir -p $(TB)/flat
	$(TOP_VIEWS) FLAT_LEVEL=top FLAT_DB=$< $(call layout,flow/top/flat_views.tcl,$(TB)/flat/views_top.log)

# the flat run must fail on the placed top, which has no clock tree yet, with the rate_gray bounds left out
# of its constraints
FLAT_BAD = $(TB)/flat_bad

top-flat-bad: $(TB)/flat/top.v flow/top/flat_timing.tcl
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/flat
	sed '/-from \[get_clocks rclk$$lane\] -to \[get_clocks cclk\]/d' constraints/cid_top_func.sdc > $(FLAT_BAD)/func.sdc
	if TOP_BUILD=$(FLAT_BAD) FLAT_SDC=$(FLAT_BAD)/func.sdc FLAT_TOP_NETLIST=$(TB)/flat/top.v FLAT_TOP_SPEF=$(TB)/flat/top.spef \
	  FLAT_LANE_NETLIST=$(LANE_NETLIST) FLAT_LANE_SPEF=$(LANE_SPEF_SLOW) FLAT_PROPAGATED=1 FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_LIBS="$(FLAT_LIBS_SLOW)" $(call layout,flow/top/flat_timing.tcl,$(FLAT_BAD)/timing.log); then \
	  echo "flat timing passed a bad layout"; exit 1; fi
	grep -q "UNTIMED" $(FLAT_BAD)/flat/gray_func_slow.txt
	grep -q "^cclk .* MISSED$$" $(FLAT_BAD)/flat/timing_func_slow.txt

# and on the routed top with one bit of lane 0's rate_gray behind a delay cell, which breaks the bus's construction
top-flat-gray-bad: $(TOP_NETLIST) flow/top/flat_timing.tcl flow/top/gray_bad.py
	rm -rf $(FLAT_BAD)_gray
	mkdir -p $(FLAT_BAD)_gray/flat
	$(PYTHON) flow/top/gray_bad.py $(TOP_NETLIST) $(FLAT_BAD)_gray/top.v
	if TOP_BUILD=$(FLAT_BAD)_gray $(FLAT_RUN) $(FLAT_SLOW) FLAT_TOP_NETLIST=$(FLAT_BAD)_gray/top.v FLAT_MODE=func \
	  $(call layout,flow/top/flat_timing.tcl,$(FLAT_BAD)_gray/timing.log); then \
	  echo "flat timing passed a Gray bus with a delay cell on one bit"; exit 1; fi
	grep -q "^g_rate\[0\]\.u_rate_meter\.g_sync .* MISSED " $(FLAT_BAD)_gray/flat/gray_func_slow.txt
	grep -q "g_rate\[0\]\.u_rate_meter\.g_sync: its bits run through 2 different cell sequences" $(FLAT_BAD)_gray/timing.log
	grep -q "g_rate\[0\]\.u_rate_meter\.g_sync: longest bit" $(FLAT_BAD)_gray/timing.log

$(TB)/flat/lane.v: flow/top/flat_views.tcl
	mkdir -p $(TB)/flat
	FLAT_LEVEL=lane FLAT_DB=$(LANE_PLACED) $(call layout,flow/top/flat_views.tcl,$(TB)/flat/views_lane.log)

top-flat: $(TOP_NETLIST) flow/top/flat_timing.tcl
	test -f $(LANE_NETLIST)
	mkdir -p $(TB)/flat
	for mode in func shift; do \
	  $(FLAT_RUN) $(FLAT_SLOW) FLAT_MODE=$$mode $(call layout,flow/top/flat_timing.tcl,$(TB)/flat/timing_$${mode}_slow.log) || exit 1; \
	  $(FLAT_RUN) $(FLAT_FAST) FLAT_MODE=$$mode $(call layout,flow/top/flat_timing.tcl,$(TB)/flat/timing_$${mode}_fast.log) || exit 1; \
	done
	head -n 8 $(TB)/flat/timing_*.txt
	{ echo "Gray-bus delay and skew of cid_top with its four lanes, functional mode"; \
	  echo "written by flow/top/flat_timing.tcl (make top-flat) from flat timing of $(TOP_NETLIST) and $(LANE_NETLIST)"; \
	  echo "with parasitics $(FLAT_PARASITICS)"; \
	  echo "a bit's delay is the 5.0 ns bound less its slack"; \
	  cat $(TB)/flat/gray_func_slow.txt $(TB)/flat/gray_func_fast.txt; } > $(FLAT_GRAY_REPORT)
	{ echo "Clock insertion and skew of cid_top with its four lanes"; \
	  echo "written by flow/top/flat_timing.tcl (make top-flat) from flat timing of $(TOP_NETLIST) and $(LANE_NETLIST)"; \
	  echo "with parasitics $(FLAT_PARASITICS)"; \
	  echo "skew is the spread of the late arrivals"; \
	  echo "result: func at the slow corner, cclk over the strip against 4.6 ns and 0.7 ns, each rclk within its lane against 2.7 ns and 0.5 ns"; \
	  for run in func_slow func_fast shift_slow shift_fast; do echo; sed -n '/^clock latency/,/^$$/p' $(TB)/flat/timing_$$run.txt; done; } > $(FLAT_CLOCK_REPORT)
