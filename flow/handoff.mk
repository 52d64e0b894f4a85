# Hand-off views of the routed block and the checks of them, included by flow/flow.mk

HANDOFF_LAYOUT  ?= $(LAYOUT_DIR)
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CHECKS  := $(HANDOFF_DIR)/checks
VIEWS_DIR       := $(BUILD)/views
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODELS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
SDC_MODES       := func shift
HANDOFF_SDCS    := $(foreach mode,$(SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_FILES   := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v .spef) $(HANDOFF_SDCS) $(HANDOFF_MODELS)
VIEWS_THREADS   ?= 2

# A layout built again replaces every view: the rules below go by dates, and
# a layout rebuilt with other content could leave older views in place
$(eval $(call stamp,handoff_layout,$(HANDOFF_LAYOUT)/final.def,$(HANDOFF_LAYOUT)))
HANDOFF_STAMP := $(STAMPS)/handoff_layout.stamp

# Copies of the final stage
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_LAYOUT)/final.v $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ASAP7 has a single set of extraction rules, so this one SPEF serves the SS,
# TT and FF models and any corner of the top.
$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_LAYOUT)/final.spef $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Constraints
# Our SDCs count the port budgets from the sign-off's procedure for the mean
# clock arrival, which a chip's flow does not have. The hand-off copies count
# them from the neighbours' virtual clocks instead, with that arrival on the
# routed block as their source latency. The arrival differs by some 100 ps
# between SS and FF, so each corner has its own copy.
# $(call handoff_sdc_rule,CORNER)
define handoff_sdc_rule
$(HANDOFF_DIR)/$(TOP)_%_$(1).sdc: constraints/%.sdc $(HANDOFF_LAYOUT)/final.v $(HANDOFF_STAMP) $(HANDOFF_LAYOUT)/final.spef \
        scripts/handoff_sdc.tcl | $(LIB_LISTS)
	mkdir -p $(HANDOFF_DIR) $(VIEWS_DIR)
	LAYOUT_DIR=$(VIEWS_DIR) LIB_LIST=$(LIBS)/$(1).list HANDOFF_FROM=$$< HANDOFF_SDC=$$@ \
	  HANDOFF_NETLIST=$(HANDOFF_LAYOUT)/final.v HANDOFF_SPEF=$(HANDOFF_LAYOUT)/final.spef \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/handoff_sdc.tcl \
	  > $(VIEWS_DIR)/sdc_$$*_$(1).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/sdc_$$*_$(1).log; exit 1; }
	grep "^reference" $(VIEWS_DIR)/sdc_$$*_$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(corner))))

# Abstract
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_STAMP) scripts/abstract.tcl flow/settings/final.tcl | $(LIB_LISTS)
	mkdir -p $(HANDOFF_DIR) $(VIEWS_DIR)
	$(layout_env) LAYOUT_DIR=$(VIEWS_DIR) ABSTRACT_DB=$< ABSTRACT_LEF=$@ \
	  $(let THREADS,$(VIEWS_THREADS),$(call layout,scripts/abstract.tcl)) \
	  > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/abstract.log; exit 1; }

# Timing models
# Each corner is written in a session of its own, with only that corner's
# libraries loaded. With several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top. The constraints lose their
# driving cell, which the writer would count into every arc.
$(VIEWS_DIR)/model.sdc: $(SDC_FUNC)
	mkdir -p $(VIEWS_DIR)
	grep -v "set_driving_cell" $< > $@

$(VIEWS_DIR)/$(TOP)_%.raw.lib: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_STAMP) $(HANDOFF_LAYOUT)/final.spef $(VIEWS_DIR)/model.sdc \
        scripts/timing_model.tcl | $(LIB_LISTS)
	$(layout_env) LAYOUT_DIR=$(VIEWS_DIR) LIB_LIST=$(LIBS)/$*.list MODEL_DB=$(HANDOFF_LAYOUT)/final.odb \
	  MODEL_SPEF=$(HANDOFF_LAYOUT)/final.spef MODEL_LIBRARY=$(TOP)_$* MODEL_SDC=$(VIEWS_DIR)/model.sdc MODEL_RAW=$@ \
	  $(let THREADS,$(VIEWS_THREADS),$(call layout,scripts/timing_model.tcl)) > $(VIEWS_DIR)/model_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_DIR)/model_$*.log; exit 1; }

# The flat block's arrivals come from OpenSTA, which the sign-off runs: on the
# reset synchronizer's path to in_ready the router's timer read 12 ps less.
$(VIEWS_DIR)/figures_%.txt: $(HANDOFF_LAYOUT)/final.v $(HANDOFF_STAMP) $(HANDOFF_LAYOUT)/final.spef $(VIEWS_DIR)/model.sdc \
        scripts/model_figures.tcl | $(LIB_LISTS)
	LAYOUT_DIR=$(VIEWS_DIR) LIB_LIST=$(LIBS)/$*.list FIGURES_SDC=$(VIEWS_DIR)/model.sdc FIGURES_NETLIST=$< \
	  FIGURES_SPEF=$(HANDOFF_LAYOUT)/final.spef FIGURES_OUT=$@ \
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
check-abstract: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LAYOUT)/final.def
	mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/check_abstract.py $^ --macro $(TOP) -o $(HANDOFF_CHECKS)/abstract.txt

check-abstract-test: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LAYOUT)/final.def
	mkdir -p $(VIEWS_DIR)
	python3 tests/cases/spoil_abstract.py $< $(VIEWS_DIR)/spoiled.lef
	@if python3 scripts/check_abstract.py $(VIEWS_DIR)/spoiled.lef $(HANDOFF_LAYOUT)/final.def --macro $(TOP) \
	     -o $(VIEWS_DIR)/spoiled_abstract.txt > /dev/null; then \
	  echo "check_abstract.py passed a spoiled abstract" >&2; exit 1; \
	fi
	@for item in die pins sides layers supply_VSS; do \
	  grep -q "^FAIL  $$item " $(VIEWS_DIR)/spoiled_abstract.txt \
	    || { echo "check_abstract.py missed the spoiled $$item" >&2; exit 1; }; \
	done
	@echo "check_abstract.py rejects the spoiled abstract"

# Hand-off SDCs against ours
# Each SDC is read in a session of its own, on the routed netlist and SPEF at
# its corner, ours with the sign-off's procedure. Every port must have the
# same setup and hold slack under both, and the hand-off session must say
# nothing while it reads its SDC.
SDC_CHECK_DIR := $(VIEWS_DIR)/sdc
SDC_POINTS    := $(foreach mode,$(SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# $(call sdc_slack,CORNER,SDC,REPORT,MORE_ENV)
sdc_slack = LAYOUT_DIR=$(VIEWS_DIR) LIB_LIST=$(LIBS)/$(1).list SLACK_SDC=$(2) SLACK_REPORT=$(3) $(4) \
  SLACK_NETLIST=$(HANDOFF_LAYOUT)/final.v SLACK_SPEF=$(HANDOFF_LAYOUT)/final.spef \
  $(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/sdc_slack.tcl > $(3:.txt=.log) 2>&1

# $(call sdc_slack_rules,CORNER)
define sdc_slack_rules
$(SDC_CHECK_DIR)/project_%_$(1).txt: constraints/%.sdc $(HANDOFF_LAYOUT)/final.v $(HANDOFF_STAMP) $(HANDOFF_LAYOUT)/final.spef \
        scripts/sdc_slack.tcl | $(LIB_LISTS)
	mkdir -p $(SDC_CHECK_DIR)
	$$(call sdc_slack,$(1),$$<,$$@,SLACK_TREE_BUILT=1) || { tail -n 20 $$(@:.txt=.log); exit 1; }

$(SDC_CHECK_DIR)/handoff_%_$(1).txt: $(HANDOFF_DIR)/$(TOP)_%_$(1).sdc $(HANDOFF_LAYOUT)/final.v $(HANDOFF_STAMP) \
        $(HANDOFF_LAYOUT)/final.spef scripts/sdc_slack.tcl | $(LIB_LISTS)
	mkdir -p $(SDC_CHECK_DIR)
	$$(call sdc_slack,$(1),$$<,$$@) || { tail -n 20 $$(@:.txt=.log); exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call sdc_slack_rules,$(corner))))

# $(call sdc_points,FOLDER_OF_THE_HAND-OFF_REPORTS,POINTS)
sdc_points = $(foreach point,$(2),--point $(point) $(SDC_CHECK_DIR)/project_$(point).txt \
  $(1)/handoff_$(point).txt $(1)/handoff_$(point).log)

.PHONY: check-handoff-sdc check-handoff-sdc-test
check-handoff-sdc: $(foreach point,$(SDC_POINTS),$(SDC_CHECK_DIR)/project_$(point).txt $(SDC_CHECK_DIR)/handoff_$(point).txt)
	mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/compare_sdc_slack.py $(call sdc_points,$(SDC_CHECK_DIR),$(SDC_POINTS)) \
	  -o $(HANDOFF_CHECKS)/sdc_slack.csv

# Two spoiled functional SDCs at SS. The first has a late latency 10 ps higher
# on the inputs' clock and a load on a missing port, so the check must fail on
# the in_* setup rows, by 10 ps to the timer's rounding, and on the timer's
# warning. The second calls
# at_mean_arrival without its file, and its session must stop there.
SDC_SPOILED_DIR := $(SDC_CHECK_DIR)/spoiled

check-handoff-sdc-test: $(HANDOFF_DIR)/$(TOP)_func_SS.sdc $(SDC_CHECK_DIR)/project_func_SS.txt | $(LIB_LISTS)
	rm -rf $(SDC_SPOILED_DIR) && mkdir -p $(SDC_SPOILED_DIR)/call
	python3 tests/cases/spoil_handoff_sdc.py $< --latency $(SDC_SPOILED_DIR)/latency.sdc \
	  --call $(SDC_SPOILED_DIR)/call.sdc
	$(call sdc_slack,SS,$(SDC_SPOILED_DIR)/latency.sdc,$(SDC_SPOILED_DIR)/handoff_func_SS.txt) \
	  || { tail -n 20 $(SDC_SPOILED_DIR)/handoff_func_SS.log; exit 1; }
	@if python3 scripts/compare_sdc_slack.py $(call sdc_points,$(SDC_SPOILED_DIR),func_SS) \
	     -o $(SDC_SPOILED_DIR)/latency.csv > $(SDC_SPOILED_DIR)/latency_compare.log 2>&1; then \
	  echo "compare_sdc_slack.py passed the SDC with the raised latency" >&2; exit 1; \
	fi
	@grep -Eq '^func_SS,in_data\[0\],input,setup,.*,-(9\.999|10\.000)[0-9],FAIL,' $(SDC_SPOILED_DIR)/latency.csv \
	  || { echo "compare_sdc_slack.py missed the raised latency on in_data[0] setup" >&2; exit 1; }
	@grep -q '^func_SS,sdc,,read,.*FAIL,.*no_such_port' $(SDC_SPOILED_DIR)/latency.csv \
	  || { echo "compare_sdc_slack.py missed the timer's warning" >&2; exit 1; }
	@grep -c ',FAIL,' $(SDC_SPOILED_DIR)/latency.csv | sed 's/$$/ rows failed with the raised latency/'
	@if $(call sdc_slack,SS,$(SDC_SPOILED_DIR)/call.sdc,$(SDC_SPOILED_DIR)/call/handoff_func_SS.txt); then \
	  echo "sdc_slack.tcl read an SDC that calls at_mean_arrival without its file" >&2; exit 1; \
	fi
	@grep -q 'invalid command name "at_mean_arrival"' $(SDC_SPOILED_DIR)/call/handoff_func_SS.log \
	  || { echo "the session on the SDC with the call stopped, but not on at_mean_arrival" >&2; exit 1; }
	@if python3 scripts/compare_sdc_slack.py $(call sdc_points,$(SDC_SPOILED_DIR)/call,func_SS) \
	     -o $(SDC_SPOILED_DIR)/call.csv > /dev/null 2>&1; then \
	  echo "compare_sdc_slack.py passed the SDC that the timer could not read" >&2; exit 1; \
	fi
	@echo "the SDC check rejects both spoiled SDCs"

# Models against the flat block
# Each model stands alone in a top with the functional port budgets, and each
# corner is timed in a session of its own, flat and model alike. The first
# operating point is the constraints' own, where finish_model.py read the flat
# block. The second, POINT, has a load and a clock transition that no step of
# the models' making reads.
#
# POINT is held to the same 2 ps as the first. Its output rows read the output
# tables between their grid points (2.88 or 5.76 to 23.04 fF, 0 to 40 ps) with
# one scale factor for each table, which on the release 1.0 layout put the
# model within 0.7 ps of the flat block's arrival at every output. Its input
# rows use the writer's own check tables, as at the first point, where they came
# within 0.6 ps. The insertion at 30 ps adds 0.04 ps of interpolation between
# the 20 and 40 ps entries. So no row should exceed 0.8 ps, and 2 ps leaves room
# for a new layout without letting a wrong load or transition axis through.
MODEL_TOLERANCE_PS := 2
POINT_TOLERANCE_PS := 2
POINT_LOAD_FF      := 20
POINT_CLOCK_PS     := 30
POINT              := load$(POINT_LOAD_FF)_clock$(POINT_CLOCK_PS)
POINT_DIR          := $(VIEWS_DIR)/$(POINT)
MODEL_TOP          := $(VIEWS_DIR)/model_top.v
MODEL_TOP_SDC      := $(VIEWS_DIR)/model_top.sdc
slack_env = LAYOUT_DIR=$(VIEWS_DIR) LIB_LIST=$(LIBS)/$(1).list SLACK_REPORT=$(2)

$(MODEL_TOP) $(MODEL_TOP_SDC) &: $(HANDOFF_LAYOUT)/final.v $(HANDOFF_STAMP) $(SDC_FUNC) scripts/model_top.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/model_top.py $< --module $(TOP) --sdc $(SDC_FUNC) \
	  --out-netlist $(MODEL_TOP) --out-sdc $(MODEL_TOP_SDC)

$(POINT_DIR)/func.sdc: $(SDC_FUNC) scripts/operating_point.py
	mkdir -p $(POINT_DIR)
	python3 scripts/operating_point.py $< --load $(POINT_LOAD_FF) --clock-transition $(POINT_CLOCK_PS) -o $@

$(POINT_DIR)/model_top.sdc: $(HANDOFF_LAYOUT)/final.v $(HANDOFF_STAMP) $(POINT_DIR)/func.sdc scripts/model_top.py
	python3 scripts/model_top.py $< --module $(TOP) --sdc $(POINT_DIR)/func.sdc --out-sdc $@

# $(call flat_slack,CORNER,SDC,REPORT) and $(call model_slack,CORNER,MODEL,SDC,REPORT)
flat_slack = $(call slack_env,$(1),$(3)) SLACK_NETLIST=$(HANDOFF_LAYOUT)/final.v SLACK_TOP=$(TOP) SLACK_SDC=$(2) \
  SLACK_SPEF=$(HANDOFF_LAYOUT)/final.spef $(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS) \
  scripts/port_slack.tcl > $(3:.txt=.log) 2>&1 || { tail -n 20 $(3:.txt=.log); exit 1; }
model_slack = $(call slack_env,$(1),$(4)) SLACK_MODEL=$(2) SLACK_MODEL_LEF=$(HANDOFF_DIR)/$(TOP).lef \
  SLACK_NETLIST=$(MODEL_TOP) SLACK_TOP=model_top SLACK_SDC=$(3) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/port_slack.tcl > $(4:.txt=.log) 2>&1 \
  || { tail -n 20 $(4:.txt=.log); exit 1; }

$(VIEWS_DIR)/slack_flat_%.txt: $(HANDOFF_LAYOUT)/final.v $(HANDOFF_STAMP) $(HANDOFF_LAYOUT)/final.spef $(SDC_FUNC) scripts/port_slack.tcl | $(LIB_LISTS)
	mkdir -p $(VIEWS_DIR)
	$(call flat_slack,$*,$(SDC_FUNC),$@)

$(VIEWS_DIR)/slack_model_%.txt: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP).lef $(MODEL_TOP) $(MODEL_TOP_SDC) \
        scripts/port_slack.tcl | $(LIB_LISTS)
	$(call model_slack,$*,$<,$(MODEL_TOP_SDC),$@)

$(POINT_DIR)/slack_flat_%.txt: $(HANDOFF_LAYOUT)/final.v $(HANDOFF_STAMP) $(HANDOFF_LAYOUT)/final.spef $(POINT_DIR)/func.sdc \
        scripts/port_slack.tcl | $(LIB_LISTS)
	$(call flat_slack,$*,$(POINT_DIR)/func.sdc,$@)

$(POINT_DIR)/slack_model_%.txt: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP).lef $(MODEL_TOP) \
        $(POINT_DIR)/model_top.sdc scripts/port_slack.tcl | $(LIB_LISTS)
	$(call model_slack,$*,$<,$(POINT_DIR)/model_top.sdc,$@)

SLACK_REPORTS := $(foreach folder,$(VIEWS_DIR) $(POINT_DIR),$(foreach side,flat model,\
                   $(foreach corner,$(HANDOFF_CORNERS),$(folder)/slack_$(side)_$(corner).txt)))

# $(call compare_points,FOLDER_OF_THE_FIRST,FOLDER_OF_THE_SECOND)
compare_points = --point constraints $(MODEL_TOLERANCE_PS) $(1)/slack_flat_CORNER.txt $(1)/slack_model_CORNER.txt \
  --point $(POINT) $(POINT_TOLERANCE_PS) $(2)/slack_flat_CORNER.txt $(2)/slack_model_CORNER.txt

.PHONY: check-models check-models-test
check-models: $(SLACK_REPORTS)
	mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/compare_slack.py --corners $(HANDOFF_CORNERS) $(call compare_points,$(VIEWS_DIR),$(POINT_DIR)) \
	  -o $(HANDOFF_CHECKS)/model_slack.csv

# Two spoiled SS models, each against the flat block at both points. The first
# has every in_* setup check 10 ps tighter and must fail that row. The second
# has twice the load slope in its output tables, pivoted on the constraints'
# load, and must fail every output row of POINT and pass every row of the
# constraints' point.
SPOILED_DIR := $(VIEWS_DIR)/spoiled

check-models-test: $(HANDOFF_DIR)/$(TOP)_SS.lib $(HANDOFF_DIR)/$(TOP).lef $(MODEL_TOP) $(MODEL_TOP_SDC) \
        $(POINT_DIR)/model_top.sdc $(VIEWS_DIR)/slack_flat_SS.txt $(POINT_DIR)/slack_flat_SS.txt | $(LIB_LISTS)
	rm -rf $(SPOILED_DIR)
	for case in setup slope; do mkdir -p $(SPOILED_DIR)/$$case/$(POINT); done
	python3 tests/cases/spoil_model.py $< $(SPOILED_DIR)/setup/$(TOP)_SS.lib
	python3 tests/cases/spoil_model_slope.py $< $(SPOILED_DIR)/slope/$(TOP)_SS.lib --sdc $(SDC_FUNC)
	for case in setup slope; do \
	  cp $(VIEWS_DIR)/slack_flat_SS.txt $(SPOILED_DIR)/$$case/; \
	  cp $(POINT_DIR)/slack_flat_SS.txt $(SPOILED_DIR)/$$case/$(POINT)/; \
	  $(call model_slack,SS,$(SPOILED_DIR)/$$case/$(TOP)_SS.lib,$(MODEL_TOP_SDC),$(SPOILED_DIR)/$$case/slack_model_SS.txt); \
	  $(call model_slack,SS,$(SPOILED_DIR)/$$case/$(TOP)_SS.lib,$(POINT_DIR)/model_top.sdc,$(SPOILED_DIR)/$$case/$(POINT)/slack_model_SS.txt); \
	  if python3 scripts/compare_slack.py --corners SS \
	       $(call compare_points,$(SPOILED_DIR)/$$case,$(SPOILED_DIR)/$$case/$(POINT)) \
	       -o $(SPOILED_DIR)/$$case/model_slack.csv > /dev/null 2>&1; then \
	    echo "compare_slack.py passed the model spoiled in its $$case" >&2; exit 1; \
	  fi; \
	done
	@grep -q '^constraints,SS,in_\*,input,setup,.*,FAIL,' $(SPOILED_DIR)/setup/model_slack.csv \
	  || { echo "compare_slack.py failed the setup spoil, but not on the in_* setup row" >&2; exit 1; }
	@grep ',FAIL,' $(SPOILED_DIR)/setup/model_slack.csv
	@grep -q '^constraints,SS,.*,PASS,' $(SPOILED_DIR)/slope/model_slack.csv \
	  && ! grep '^constraints,.*,FAIL,' $(SPOILED_DIR)/slope/model_slack.csv \
	  || { echo "compare_slack.py did not pass the slope spoil at the constraints' point" >&2; exit 1; }
	@for row in 'in_\*,output,setup' 'in_\*,output,hold' 'out_\*,output,setup' 'out_\*,output,hold' 'rst_n,input,setup'; do \
	  grep -q "^$(POINT),SS,$$row,.*,FAIL," $(SPOILED_DIR)/slope/model_slack.csv \
	    || { echo "compare_slack.py missed the slope spoil on $$row at $(POINT)" >&2; exit 1; }; \
	done
	@grep ',FAIL,' $(SPOILED_DIR)/slope/model_slack.csv
	@echo "compare_slack.py rejects both spoiled models"
