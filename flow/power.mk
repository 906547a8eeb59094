# power breakdown of the final layouts on sign-off's workload activity, by group, unit, clock domain and SRAM access
POWER = $(PYTHON) flow/power_breakdown.py
POWER_OUT ?= build/power

# the open timer takes this step (tools/README.rst gives the reason)
POWER_TIMER = openroad -no_splash -exit -threads $(THREADS)

# layouts and activity, the tree's own by default
POWER_LANE ?= $(LB)
POWER_TOP ?= $(TB)
POWER_SIGNOFF_LANE ?= build/signoff/cid_lane
POWER_SIGNOFF_TOP ?= build/signoff/cid_top
POWER_LANE_DEF ?= $(POWER_LANE)/cid_lane.def
POWER_LANE_SPEF ?= $(POWER_LANE)/cid_lane_typ.spef
POWER_TOP_DEF ?= $(POWER_TOP)/final.def
POWER_ACTIVITY_LANE ?= $(POWER_SIGNOFF_LANE)/activity/activity.tcl
POWER_ACTIVITY_TOP ?= $(POWER_SIGNOFF_TOP)/activity/activity.tcl

# a top folder without a typical extraction gets its own, made from its DEF as the flow makes it
POWER_TOP_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(POWER_LANE)/cid_lane.lef
POWER_EXTRACT = $(POWER_OUT)/extract/$(subst /,_,$(POWER_TOP))
POWER_TOP_SPEF ?= $(or $(wildcard $(POWER_TOP)/final_typ.spef),$(POWER_EXTRACT)/final_typ.spef)

$(POWER_EXTRACT)/final_typ.spef: $(POWER_TOP_DEF)
	mkdir -p $(POWER_EXTRACT)
	$(call extract,$<,$(POWER_TOP_LEFS),$(POWER_EXTRACT)/final,$(POWER_EXTRACT)/extract.log)

# views by level
POWER_LANE_LIBS = $(LIB_TYP) $(MACRO_LIB_TYP)
POWER_LANE_LEFS = $(LANE_LEFS)
POWER_TOP_LIBS = $(LIB_TYP) $(SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib $(POWER_LANE)/cid_lane_typ.lib

# one level: $(call power_level,LEVEL,DEF,SPEF,LIBS,LEFS,SDC,ACTIVITY,MACROS,BLOCKS,FOLDER)
power_level = $(POWER) prepare --level $(1) --def $(2) --liberty $(4) --macro-cell $(8) --block-cell $(9) \
	  --activity $(7) --out $(10) > $(10).log 2>&1 || { cat $(10).log; exit 1; }; \
	POWER_LIBS="$(4)" POWER_LEFS="$(5)" POWER_DEF=$(2) POWER_SPEF=$(3) POWER_SDC=$(6) \
	  POWER_ACTIVITY=$(10)/activity.txt POWER_OUT=$(10) $(POWER_TIMER) flow/power_breakdown.tcl >> $(10).log 2>&1 \
	  || { tail -20 $(10).log; exit 1; }

runs/power_breakdown.txt runs/power_breakdown_2.1.txt: $(POWER_LANE_DEF) $(POWER_LANE_SPEF) $(POWER_TOP_DEF) $(POWER_TOP_SPEF) \
  flow/power_breakdown.py flow/power_breakdown.tcl
	rm -rf $(POWER_OUT)/$(basename $(notdir $@)) && mkdir -p $(POWER_OUT)/$(basename $(notdir $@))
	$(call power_level,lane,$(POWER_LANE_DEF),$(POWER_LANE_SPEF),$(POWER_LANE_LIBS),$(POWER_LANE_LEFS),$(LANE_SDC),$(POWER_ACTIVITY_LANE),$(SRAM_CELLS),,$(POWER_OUT)/$(basename $(notdir $@))/lane)
	$(call power_level,top,$(POWER_TOP_DEF),$(POWER_TOP_SPEF),$(POWER_TOP_LIBS),$(POWER_TOP_LEFS),$(TOP_SDC),$(POWER_ACTIVITY_TOP),$(TOP_SRAM),$(LANE_MASTER),$(POWER_OUT)/$(basename $(notdir $@))/top)
	$(POWER) report --target $@ --out $@.tmp \
	  --lane-def $(POWER_LANE_DEF) --lane-liberty $(POWER_LANE_LIBS) --lane-macro-cell $(SRAM_CELLS) \
	  --lane-activity $(POWER_ACTIVITY_LANE) --lane-power $(POWER_OUT)/$(basename $(notdir $@))/lane \
	  --lane-signoff $(POWER_SIGNOFF_LANE)/report.json \
	  --top-def $(POWER_TOP_DEF) --top-liberty $(POWER_TOP_LIBS) --top-macro-cell $(TOP_SRAM) --top-block-cell $(LANE_MASTER) \
	  --top-activity $(POWER_ACTIVITY_TOP) --top-power $(POWER_OUT)/$(basename $(notdir $@))/top \
	  --top-signoff $(POWER_SIGNOFF_TOP)/report.json
	mv $@.tmp $@

# the lane's activity with one line cut short must stop the generator before the timer runs
power-breakdown-bad:
	rm -rf $(POWER_OUT)/bad && mkdir -p $(POWER_OUT)/bad
	sed '2s/ [^ ]*}$$/}/' $(POWER_ACTIVITY_LANE) > $(POWER_OUT)/bad/activity.tcl
	if $(POWER) prepare --level lane --def $(POWER_LANE_DEF) --liberty $(POWER_LANE_LIBS) --macro-cell $(SRAM_CELLS) \
	  --activity $(POWER_OUT)/bad/activity.tcl --out $(POWER_OUT)/bad/lane > $(POWER_OUT)/bad/prepare.log 2>&1; then \
	  echo "the power breakdown passed a corrupt activity line"; exit 1; fi
	grep -q "^power: FAIL, activity line 2 is not understood" $(POWER_OUT)/bad/prepare.log

power-breakdown: runs/power_breakdown.txt

.PHONY: power-breakdown power-breakdown-bad
