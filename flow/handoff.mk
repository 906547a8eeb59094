# hand-off views for chip integration, from the final layouts of both levels
# HANDOFF_LANE names the lane's build and HANDOFF_TOP_GDS the top's merged GDS
HANDOFF ?= build/handoff
HANDOFF_LANE ?= $(LB)
HLB = $(HANDOFF_LANE)
HANDOFF_TOP_GDS ?= $(TB)/final.gds
HANDOFF_GRAY_REPORT ?= runs/top_gray_buses.txt
HANDOFF_CLOCK_REPORT ?= runs/top_clocks.txt
HANDOFF_FLAT ?=
HL = $(HANDOFF)/cid_lane
HT = $(HANDOFF)/cid_top
HW = $(HANDOFF)/work

# the ECO's databases, from which the final stage writes each level's netlist, DEF and parasitics
LANE_FINAL_DB = $(HLB)/9_eco.odb
TOP_FINAL_DB = $(TB)/10_eco.odb

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_SCRIPTS = flow/handoff/views.tcl
LANE_HANDOFF_SPEF = HANDOFF_SPEF_SLOW=$(HL)/cid_lane_slow.spef HANDOFF_SPEF_FAST=$(HL)/cid_lane_fast.spef
TOP_HANDOFF_SPEF = HANDOFF_SPEF_SLOW=$(HT)/cid_top_slow.spef HANDOFF_SPEF_TYP=$(HT)/cid_top_typ.spef \
  HANDOFF_SPEF_FAST=$(HT)/cid_top_fast.spef
HANDOFF_TOP_VIEWS = MACRO_LEF="$(SRAM_DIR)/lef/$(TOP_SRAM).lef $(HLB)/cid_lane.lef" \
  MACRO_LIB_SLOW="$(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(HLB)/cid_lane_slow.lib" \
  MACRO_LIB_FAST="$(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(HLB)/cid_lane_fast.lib" BLACKBOX=cid_lane
TOP_HANDOFF_VIEWS = $(HANDOFF_TOP_VIEWS) MACRO_LIB_TYP="$(SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib $(HLB)/cid_lane_typ.lib"

LANE_HANDOFF = $(HL)/cid_lane.lef $(HL)/cid_lane.gds $(HL)/cid_lane.v $(HL)/cid_lane_spares.csv \
  $(foreach corner,$(HANDOFF_CORNERS),$(HL)/cid_lane_$(corner).lib $(HL)/cid_lane_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HL)/cid_lane_$(mode).sdc)
TOP_HANDOFF = $(HT)/cid_top.lef $(HT)/cid_top.gds $(HT)/cid_top.v $(HT)/cid_top_spares.csv \
  $(foreach corner,$(HANDOFF_CORNERS),$(HT)/cid_top_$(corner).lib $(HT)/cid_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HT)/cid_top_$(mode).sdc) \
  $(HT)/cid_top_gray_buses.txt $(HT)/cid_top_clocks.txt

.PHONY: handoff-views handoff-sdc-bad handoff-views-bad
.PRECIOUS: $(HW)/cid_lane_%.sdc $(HW)/cid_top_%.sdc

# a view that a rule left missing or empty stops the hand-off
check_views = for view in $(1); do test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done

# every view, the cases that the checks must fail, and a list of sizes and digests
handoff-views: $(LANE_HANDOFF) $(TOP_HANDOFF)
	$(MAKE) handoff-sdc-bad handoff-views-bad
	$(call check_views,$^)
	cd $(HANDOFF) && for view in $(patsubst $(HANDOFF)/%,%,$^); do \
	  printf '%-34s %10d  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -c1-16); done > manifest.txt
	cat $(HANDOFF)/manifest.txt

# the views of the current release, from both levels' final layouts
handoff: final abstract top-gds
	$(MAKE) handoff-views

.PHONY: handoff

# maps of the spare and tie cells of each level, for a later metal-only change
$(HL)/cid_lane_spares.csv: $(HLB)/cid_lane.def flow/spares.py
	mkdir -p $(@D) && $(PYTHON) flow/spares.py map --level lane --def $< --out $@

$(HT)/cid_top_spares.csv: $(TB)/final.def flow/spares.py
	mkdir -p $(@D) && $(PYTHON) flow/spares.py map --level top --def $< --out $@

# lane: the abstract's views, the GDS and the netlist as the flow wrote them
$(HL)/cid_lane.lef: $(HLB)/cid_lane.lef
	mkdir -p $(@D) && cp $< $@

$(HL)/cid_lane_%.lib: $(HLB)/cid_lane_%.lib
	mkdir -p $(@D) && cp $< $@

$(HL)/cid_lane.gds: $(HLB)/cid_lane.gds
	mkdir -p $(@D) && cp $< $@

$(HL)/cid_lane.v: $(HLB)/cid_lane.v
	mkdir -p $(@D) && cp $< $@

# parasitics of each corner as the final stage extracted them
$(HL)/cid_lane_%.spef: $(HLB)/cid_lane_%.spef
	mkdir -p $(@D) && cp $< $@

# constraints with the port budgets resolved on the routed design, checked against the project's own in a fresh session
$(HW)/cid_lane_%.sdc: constraints/cid_lane_%.sdc $(LANE_FINAL_DB) $(HLB)/cid_lane.v $(HL)/cid_lane_slow.spef \
  $(HL)/cid_lane_fast.spef flow/handoff/sdc.tcl $(HANDOFF_SCRIPTS)
	mkdir -p $(@D)
	HANDOFF_DB=$(LANE_FINAL_DB) HANDOFF_SOURCE_SDC=$< HANDOFF_SDC=$@.tmp HANDOFF_FIGURES=$(HW)/cid_lane_$*.figures \
	  $(LANE_HANDOFF_SPEF) $(call layout,flow/handoff/sdc.tcl,$(HW)/cid_lane_$*_sdc.log)
	mv $@.tmp $@

$(HL)/cid_lane_%.sdc: $(HW)/cid_lane_%.sdc flow/handoff/check_sdc.tcl
	HANDOFF_DB=$(LANE_FINAL_DB) HANDOFF_SDC=$< HANDOFF_FIGURES=$(HW)/cid_lane_$*.figures \
	  HANDOFF_REPORT=$(HW)/cid_lane_$*_check.txt \
	  $(LANE_HANDOFF_SPEF) $(call layout,flow/handoff/check_sdc.tcl,$(HW)/cid_lane_$*_check.log) || \
	  { cat $(HW)/cid_lane_$*_check.txt; exit 1; }
	cat $(HW)/cid_lane_$*_check.txt
	cp $< $@

# the same check on the lane's functional constraints with the aln_advance setup budget 1.5 ns longer must fail
HANDOFF_BAD = $(HW)/bad

handoff-sdc-bad: $(HW)/cid_lane_func.sdc flow/handoff/check_sdc.tcl
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	sed 's/^\(set_input_delay \)5\.315000\( .* -max .*\[get_ports {aln_advance}\]\)$$/\16.815000\2/' $< > $(HANDOFF_BAD)/cid_lane_func.sdc
	test $$(diff $< $(HANDOFF_BAD)/cid_lane_func.sdc | grep -c '^>') -eq 1
	if HANDOFF_DB=$(LANE_FINAL_DB) HANDOFF_SDC=$(HANDOFF_BAD)/cid_lane_func.sdc HANDOFF_FIGURES=$(HW)/cid_lane_func.figures \
	  HANDOFF_REPORT=$(HANDOFF_BAD)/check.txt $(LANE_HANDOFF_SPEF) \
	  $(call layout,flow/handoff/check_sdc.tcl,$(HANDOFF_BAD)/check.log); then \
	  echo "the constraint check passed a changed budget"; exit 1; fi
	grep -q "^slow   setup .* DIFFERS$$" $(HANDOFF_BAD)/check.txt
	cat $(HANDOFF_BAD)/check.txt

# the view check on an empty LEF and a missing GDS must fail
handoff-views-bad:
	rm -rf $(HW)/views_bad && mkdir -p $(HW)/views_bad
	: > $(HW)/views_bad/cid_lane.lef
	if ( $(call check_views,$(HW)/views_bad/cid_lane.lef $(HW)/views_bad/cid_lane.gds) ) > $(HW)/views_bad/check.log; then \
	  echo "the view check passed an empty view"; exit 1; fi
	grep -q "cid_lane.lef is missing or empty" $(HW)/views_bad/check.log

# top: the merged GDS and the netlist as the flow wrote them
$(HT)/cid_top.gds: $(HANDOFF_TOP_GDS)
	mkdir -p $(@D) && cp $< $@

$(HT)/cid_top.v: $(TB)/final.v
	mkdir -p $(@D) && cp $< $@

$(HT)/cid_top_%.spef: $(TB)/final_%.spef
	mkdir -p $(@D) && cp $< $@

# abstract of the whole block for the chip, with the lanes read through their own views
$(HT)/cid_top.lef $(HT)/cid_top_slow.lib $(HT)/cid_top_typ.lib $(HT)/cid_top_fast.lib &: $(TOP_FINAL_DB) $(TB)/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HT)/cid_top_$(corner).spef $(HLB)/cid_lane_$(corner).lib) $(HLB)/cid_lane.lef \
  constraints/cid_top_func.sdc \
  flow/handoff/top_abstract.tcl $(HANDOFF_SCRIPTS)
	for corner in $(HANDOFF_CORNERS); do \
	  $(TOP_HANDOFF_VIEWS) HANDOFF_DB=$(TOP_FINAL_DB) HANDOFF_OUT=$(HT) HANDOFF_WORK=$(HW) $(TOP_HANDOFF_SPEF) CORNER=$$corner \
	    $(call layout,flow/handoff/top_abstract.tcl,$(HW)/cid_top_abstract_$$corner.log) || exit 1; \
	done

$(HW)/cid_top_%.sdc: constraints/cid_top_%.sdc $(TOP_FINAL_DB) $(TB)/final.v $(HT)/cid_top_slow.spef $(HT)/cid_top_fast.spef \
  $(HLB)/cid_lane.lef $(HLB)/cid_lane_slow.lib $(HLB)/cid_lane_fast.lib flow/handoff/sdc.tcl $(HANDOFF_SCRIPTS)
	mkdir -p $(@D)
	$(HANDOFF_TOP_VIEWS) HANDOFF_DB=$(TOP_FINAL_DB) HANDOFF_SOURCE_SDC=$< HANDOFF_SDC=$@.tmp \
	  HANDOFF_FIGURES=$(HW)/cid_top_$*.figures \
	  $(TOP_HANDOFF_SPEF) $(call layout,flow/handoff/sdc.tcl,$(HW)/cid_top_$*_sdc.log)
	mv $@.tmp $@

$(HT)/cid_top_%.sdc: $(HW)/cid_top_%.sdc flow/handoff/check_sdc.tcl
	$(HANDOFF_TOP_VIEWS) HANDOFF_DB=$(TOP_FINAL_DB) HANDOFF_SDC=$< HANDOFF_FIGURES=$(HW)/cid_top_$*.figures \
	  HANDOFF_REPORT=$(HW)/cid_top_$*_check.txt \
	  $(TOP_HANDOFF_SPEF) $(call layout,flow/handoff/check_sdc.tcl,$(HW)/cid_top_$*_check.log) || \
	  { cat $(HW)/cid_top_$*_check.txt; exit 1; }
	cat $(HW)/cid_top_$*_check.txt
	cp $< $@

# Gray-bus and clock reports of the final layouts, from the flat timing run
$(HT)/cid_top_gray_buses.txt $(HT)/cid_top_clocks.txt &: $(TB)/final.v $(TOP_FINAL_SPEF) $(HLB)/cid_lane.v \
  $(foreach corner,slow typ fast,$(HLB)/cid_lane_$(corner).spef) \
  constraints/cid_top_func.sdc constraints/cid_top_shift.sdc flow/top/flat_timing.tcl
	$(MAKE) top-flat $(HANDOFF_FLAT)
	mkdir -p $(HT)
	cp $(HANDOFF_GRAY_REPORT) $(HT)/cid_top_gray_buses.txt
	cp $(HANDOFF_CLOCK_REPORT) $(HT)/cid_top_clocks.txt
