# synthesis, place and route, simulation and equivalence commands
THREADS ?= 4

SYNTH = TMPDIR=/tmp THREADS=$(THREADS) gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy
EQUIV = eqcheck
EQUIV_JOB = tools/equiv_job.py

# the router's per-net layer and order settings, which the global route stages source
export ROUTE_HOOKS = tools/route_hooks.tcl

# hold repair in the ECO pads only the ends under its margin, where the router would also pad near misses
export REPAIR_HOLD_OPTIONS = -hold_missed_only

# synthesis: $(call synthesize,TOP,FILELIST,SDC,NETLIST,STAGES,LOG)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) > $(6) 2>&1

# one layout stage: $(call layout,SCRIPT,LOG)
layout = $(PNR) -log $(2) $(1) > /dev/null

# reference for the equivalence check: $(call reference,TOP,FILELIST,OUT,REMOVED)
reference = TMPDIR=/tmp gatesyn ref --top $(1) --lib $(LIB_SLOW) $(foreach lib,$(MACRO_LIB_SLOW),--lib $(lib)) --threads $(THREADS) $(foreach port,$(4),--remove-port $(port)) -o $(3) -f $(2)

# simulation of a netlist bench: $(call simulate,FILELIST,TOP,LOG)
simulate = $(SIM) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) > $(3) 2>&1

# equivalence of a netlist: $(call equivalence,FOLDER,JOB,LOG)
equivalence = cd $$(realpath $(1)) && $(EQUIV) --config $(2) > $(3) 2>&1
