# Tools and their common options

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
# OpenROAD's extraction, run as sign-off runs it, for the top's hold padding
RCX := openroad

THREADS := 6

# Synthesis of one level by tools/synth.tcl
# $(call synth_run,LEVEL,SOURCES,SDC,OUT_DIR,LOG)
synth_run = SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
  $(SYNTH) tools/synth.tcl $(1) > $(5) 2>&1 || { tail -20 $(5); exit 1; }

# The line of a synthesis log with the cell count, area and estimated slack
# $(call synth_summary,LOG)
synth_summary = grep -h "FLOW-040" $(1)

# A layout session; the hooks hold commands of the router's own. A failing
# run shows the end of its log.
# $(call pnr_run,SCRIPT,LOG)
PNR_HOOKS := tools/pnr_hooks.tcl
pnr_run = FLOW_HOOKS=$(PNR_HOOKS) $(PNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Four-state simulation: $(call sim_run,FILE_LIST,TOP,SEED)
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# Equivalence of a netlist with its RTL, by tools/equiv.sh
# $(call equiv_run,TOP,SOURCES,NETLIST,STAGES,WORK_DIR,CLOCK,SCAN_OUT,SCAN_ENABLE,LIBERTY)
equiv_run = EQUIV_THREADS=$(THREADS) EQUIV_LIBS="$(9)" $(SHELL) tools/equiv.sh $(1) "$(2)" $(3) $(4) $(5) $(6) $(7) $(8)

# The line of an equivalence run that reports a difference
# $(call equiv_difference,WORK_DIR)
equiv_difference = grep -h "NOT-EQUIVALENT" $(1)/run.log

# Versions, for the stamps of the stages that each tool runs
synth_version = $(shell $(SYNTH) --version)
pnr_version = $(shell $(PNR) --version)
equiv_version = $(shell $(EQUIV) --version)
rcx_version = $(shell $(RCX) -version)

