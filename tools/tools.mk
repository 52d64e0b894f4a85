# Tools of the flow, their fixed options and versions

THREADS := 4

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1 | head -n 1)
PNR_VERSION   := $(shell $(PNR) -version 2>&1 | head -n 1)
SIM_VERSION   := $(shell $(SIM) --version 2>&1 | head -n 1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>&1 | head -n 1)

SYNTH_SCRIPT := tools/synth.tcl
EQUIV_SCRIPT := tools/eqcheck.sh
EQUIV_JOB    := tools/eqcheck.yaml.in
PNR_HOOKS    := tools/layout_hooks.tcl

# $(call synthesize,LIB_LIST,SDC,OUT_DIR,RTL_FILES)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(THREADS) $(4)

# Lines of the synthesis log on cells, registers, area and the estimated
# clock miss; a log without them fails the step
# $(call synthesis_summary,LOG)
synthesis_summary = grep -h "FLOW-040" $(1)

# EARLIER_NETLISTS, which may be empty, are proved first and in order
# $(call prove_equal,NETLIST,STAGES_DIR,WORK_DIR,LIB_LIST,RTL_FILES,EARLIER_NETLISTS)
prove_equal = SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) $(EQUIV_SCRIPT) --via "$(strip $(6))" $(1) $(2) $(3) $(4) $(5)

# The layout scripts take OpenROAD's commands, so the router runs them as they stand.
# $(call layout,SCRIPT)
layout = $(PNR) -exit -no_init -threads $(THREADS) $(1)

# The ECO's netlist against the resynthesized one: its registers hang on copies
# of the release's clock gates, which pair only when the gates count as enables.
# $(call prove_equal_eco,NETLIST,STAGES_DIR,WORK_DIR,LIB_LIST,RTL_FILES,EARLIER_NETLISTS)
prove_equal_eco = STEP_JOB=eqcheck_eco_step.yaml.in $(prove_equal)
