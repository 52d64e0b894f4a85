# Hand-off views of the routed block and the checks of them, included by flow/flow.mk

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CHECKS  := $(HANDOFF_DIR)/checks
VIEWS_DIR       := $(BUILD)/views
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODELS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_FILES   := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v .spef _func.sdc _shift.sdc) $(HANDOFF_MODELS)
VIEWS_THREADS   ?= 2

# Copies of the final stage
$(HANDOFF_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(LAYOUT_DIR)/final.v
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ASAP7 has a single set of extraction rules, so this one SPEF serves the SS,
# TT and FF models and any corner of the top.
$(HANDOFF_DIR)/$(TOP).spef: $(LAYOUT_DIR)/final.spef
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_func.sdc: $(SDC_FUNC)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(SDC_SHIFT)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Abstract
$(HANDOFF_DIR)/$(TOP).lef: $(LAYOUT_DIR)/final.odb scripts/abstract.tcl | $(LIB_LISTS)
	mkdir -p $(HANDOFF_DIR) $(VIEWS_DIR)
	$(layout_env) ABSTRACT_LEF=$@ $(let THREADS,$(VIEWS_THREADS),$(call layout,scripts/abstract.tcl)) \
	  > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/abstract.log; exit 1; }

# Timing models
# Each corner is written in a session of its own, with only that corner's
# libraries loaded. With several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top. The constraints lose their
# driving cell, which the writer would count into every arc.
$(VIEWS_DIR)/model.sdc: $(SDC_FUNC)
	mkdir -p $(VIEWS_DIR)
	grep -v "set_driving_cell" $< > $@

$(VIEWS_DIR)/$(TOP)_%.raw.lib: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(VIEWS_DIR)/model.sdc \
        scripts/timing_model.tcl | $(LIB_LISTS)
	$(layout_env) LIB_LIST=$(LIBS)/$*.list MODEL_LIBRARY=$(TOP)_$* MODEL_SDC=$(VIEWS_DIR)/model.sdc MODEL_RAW=$@ \
	  $(let THREADS,$(VIEWS_THREADS),$(call layout,scripts/timing_model.tcl)) > $(VIEWS_DIR)/model_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_DIR)/model_$*.log; exit 1; }

# The flat block's arrivals come from OpenSTA, which the sign-off runs: on the
# reset synchronizer's path to in_ready the router's timer read 12 ps less.
$(VIEWS_DIR)/figures_%.txt: $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef $(VIEWS_DIR)/model.sdc \
        scripts/model_figures.tcl | $(LIB_LISTS)
	LAYOUT_DIR=$(VIEWS_DIR) LIB_LIST=$(LIBS)/$*.list FIGURES_SDC=$(VIEWS_DIR)/model.sdc FIGURES_NETLIST=$< \
	  FIGURES_SPEF=$(LAYOUT_DIR)/final.spef FIGURES_OUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/model_figures.tcl \
	  > $(VIEWS_DIR)/figures_$*.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/figures_$*.log; exit 1; }

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).raw.lib $(VIEWS_DIR)/figures_$(corner).txt)

# The writer derates the port checks but not the clock-to-output and reset
# arcs, so these are scaled to the flat block's derated arrivals.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.raw.lib $(VIEWS_DIR)/figures_%.txt \
        $(VIEWS_DIR)/model.sdc scripts/finish_model.py
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/finish_model.py $< --figures $(VIEWS_DIR)/figures_$*.txt --sdc $(VIEWS_DIR)/model.sdc \
	  --corner $* -o $@

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	find $(HANDOFF_DIR) -maxdepth 1 -type f $(foreach file,$(notdir $(HANDOFF_FILES)),! -name '$(file)') -print -delete
	ls -l $(HANDOFF_FILES)

# Abstract against the routed DEF, and the check's test on a spoiled copy
.PHONY: check-abstract check-abstract-test
check-abstract: $(HANDOFF_DIR)/$(TOP).lef $(LAYOUT_DIR)/final.def
	mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/check_abstract.py $^ --macro $(TOP) -o $(HANDOFF_CHECKS)/abstract.txt

check-abstract-test: $(HANDOFF_DIR)/$(TOP).lef $(LAYOUT_DIR)/final.def
	mkdir -p $(VIEWS_DIR)
	python3 tests/cases/spoil_abstract.py $< $(VIEWS_DIR)/spoiled.lef
	@if python3 scripts/check_abstract.py $(VIEWS_DIR)/spoiled.lef $(LAYOUT_DIR)/final.def --macro $(TOP) \
	     -o $(VIEWS_DIR)/spoiled_abstract.txt > /dev/null; then \
	  echo "check_abstract.py passed a spoiled abstract" >&2; exit 1; \
	fi
	@for item in die pins sides layers supply_VSS; do \
	  grep -q "^FAIL  $$item " $(VIEWS_DIR)/spoiled_abstract.txt \
	    || { echo "check_abstract.py missed the spoiled $$item" >&2; exit 1; }; \
	done
	@echo "check_abstract.py rejects the spoiled abstract"

# Models against the flat block
# Each model stands alone in a top with the functional port budgets, and each
# corner is timed in a session of its own, flat and model alike.
MODEL_TOLERANCE_PS := 2
MODEL_TOP          := $(VIEWS_DIR)/model_top.v
MODEL_TOP_SDC      := $(VIEWS_DIR)/model_top.sdc
slack_env = LAYOUT_DIR=$(VIEWS_DIR) LIB_LIST=$(LIBS)/$(1).list SLACK_REPORT=$(2)

$(MODEL_TOP) $(MODEL_TOP_SDC) &: $(LAYOUT_DIR)/final.v $(SDC_FUNC) scripts/model_top.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/model_top.py $< --module $(TOP) --sdc $(SDC_FUNC) \
	  --out-netlist $(MODEL_TOP) --out-sdc $(MODEL_TOP_SDC)

$(VIEWS_DIR)/slack_flat_%.txt: $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef $(SDC_FUNC) scripts/port_slack.tcl | $(LIB_LISTS)
	mkdir -p $(VIEWS_DIR)
	$(call slack_env,$*,$@) SLACK_NETLIST=$< SLACK_TOP=$(TOP) SLACK_SDC=$(SDC_FUNC) SLACK_SPEF=$(LAYOUT_DIR)/final.spef \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/port_slack.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -n 20 $(@:.txt=.log); exit 1; }

$(VIEWS_DIR)/slack_model_%.txt: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP).lef $(MODEL_TOP) $(MODEL_TOP_SDC) \
        scripts/port_slack.tcl | $(LIB_LISTS)
	$(call slack_env,$*,$@) SLACK_MODEL=$< SLACK_MODEL_LEF=$(HANDOFF_DIR)/$(TOP).lef SLACK_NETLIST=$(MODEL_TOP) \
	  SLACK_TOP=model_top SLACK_SDC=$(MODEL_TOP_SDC) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/port_slack.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -n 20 $(@:.txt=.log); exit 1; }

.PHONY: check-models check-models-test
check-models: $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/slack_flat_$(corner).txt $(VIEWS_DIR)/slack_model_$(corner).txt)
	mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/compare_slack.py --corners $(HANDOFF_CORNERS) --tolerance $(MODEL_TOLERANCE_PS) \
	  --flat $(VIEWS_DIR)/slack_flat_CORNER.txt --model $(VIEWS_DIR)/slack_model_CORNER.txt -o $(HANDOFF_CHECKS)/model_slack.csv

# The SS model with every in_* setup check 10 ps tighter must fail that row
check-models-test: $(HANDOFF_DIR)/$(TOP)_SS.lib $(HANDOFF_DIR)/$(TOP).lef $(MODEL_TOP) $(MODEL_TOP_SDC) \
        $(VIEWS_DIR)/slack_flat_SS.txt | $(LIB_LISTS)
	mkdir -p $(VIEWS_DIR)/spoiled
	python3 tests/cases/spoil_model.py $< $(VIEWS_DIR)/spoiled/$(TOP)_SS.lib
	cp $(VIEWS_DIR)/slack_flat_SS.txt $(VIEWS_DIR)/spoiled/slack_flat_SS.txt
	$(call slack_env,SS,$(VIEWS_DIR)/spoiled/slack_model_SS.txt) SLACK_MODEL=$(VIEWS_DIR)/spoiled/$(TOP)_SS.lib \
	  SLACK_MODEL_LEF=$(HANDOFF_DIR)/$(TOP).lef SLACK_NETLIST=$(MODEL_TOP) SLACK_TOP=model_top SLACK_SDC=$(MODEL_TOP_SDC) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/port_slack.tcl \
	  > $(VIEWS_DIR)/spoiled/slack_model_SS.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/spoiled/slack_model_SS.log; exit 1; }
	@if python3 scripts/compare_slack.py --corners SS --tolerance $(MODEL_TOLERANCE_PS) \
	     --flat $(VIEWS_DIR)/spoiled/slack_flat_CORNER.txt --model $(VIEWS_DIR)/spoiled/slack_model_CORNER.txt \
	     -o $(VIEWS_DIR)/spoiled/model_slack.csv > /dev/null 2>&1; then \
	  echo "compare_slack.py passed a spoiled model" >&2; exit 1; \
	fi
	@grep -q '^SS,in_\*,input,setup,.*,FAIL,' $(VIEWS_DIR)/spoiled/model_slack.csv \
	  || { echo "compare_slack.py failed the spoiled model, but not on the in_* setup row" >&2; exit 1; }
	@grep ',FAIL,' $(VIEWS_DIR)/spoiled/model_slack.csv
	@echo "compare_slack.py rejects the spoiled model"
