# Busselton-VBS build, from the derived libraries to the routed block

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

TOP          := busselton_vbs
BUILD        ?= build
LIBS         := $(BUILD)/libs
SYNTH_DIR    := $(BUILD)/synth
STAMPS       := $(BUILD)/stamps
EQUIV_DIR  := $(BUILD)/equiv
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL        := $(sort $(wildcard rtl/*.sv))
SDC_FUNC   := constraints/func.sdc
SDC_SHIFT  := constraints/shift.sdc
SDC_HELPER := /opt/signoff/sdc.tcl
SIGNOFF    := signoff/$(TOP).toml

include tools/tools.mk

# Content stamps
# $(call stamp,NAME,FILES,TEXT) declares $(STAMPS)/NAME.stamp, which holds a
# hash of the files' content and the text and is rewritten only when that hash
# changes. A stage depends on its stamp, never on the dates of its inputs.
define stamp
$(STAMPS)/$(1).stamp: $(2) FORCE
	@scripts/stamp.sh $$@ -t '$(1) $(strip $(3))' $(2)
endef

.PHONY: FORCE
FORCE:

# Libraries
LIB_SOURCES := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_*VT_*_nldm_*.lib*)))
LIB_SOURCES += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
LIB_LISTS   := $(LIBS)/SS.list $(LIBS)/TT.list $(LIBS)/FF.list

$(eval $(call stamp,libs,scripts/derive_libs.py $(LIB_SOURCES),$(PLATFORM_DIR)))

$(LIB_LISTS) &: $(STAMPS)/libs.stamp
	rm -rf $(LIBS)
	python3 scripts/derive_libs.py --platform $(PLATFORM_DIR) --out $(LIBS) --jobs $(THREADS)

.PHONY: libs
libs: $(LIB_LISTS)

# Synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(eval $(call stamp,synth,$(RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) $(SDC_HELPER) scripts/cell_report.py $(STAMPS)/libs.stamp,$(SYNTH_VERSION) threads $(THREADS)))

$(SYNTH_NETLIST): $(STAMPS)/synth.stamp | $(LIB_LISTS)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	start=$$(date +%s); \
	$(call synthesize,$(LIBS)/SS.list,$(SDC_FUNC),$(SYNTH_DIR),$(RTL)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synthesis_seconds $$(( $$(date +%s) - start ))" > $(SYNTH_DIR)/runtime.txt
	$(call synthesis_summary,$(SYNTH_DIR)/synth.log)
	python3 scripts/cell_report.py $@ -o $(SYNTH_DIR)/cells.txt || { mv $@ $@.rejected; exit 1; }

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Layout
# flow/flow.mk appends its stage targets to FLOW_STAGES and the netlists that
# they write to FLOW_NETLISTS, both in flow order, and may set EARLY_INPUT to
# the placed DEF. A stage it does not provide fails when asked for.
FLOW_STAGES    :=
FLOW_NETLISTS  :=
LAYOUT_STAGES  := floorplan place cts route eco final
-include flow/flow.mk
-include flow/checks.mk

define missing_stage
.PHONY: $(1)
$(1):
	@echo "$(1): the flow has no such stage yet" >&2; exit 1
endef
$(foreach stage,$(filter-out $(FLOW_STAGES),$(LAYOUT_STAGES)),$(eval $(call missing_stage,$(stage))))

.PHONY: all
all: libs synth $(FLOW_STAGES)

# Every stage up to the final database, without the GDS merge, so that the
# checks of the layout can start while the GDS is written
.PHONY: layout
layout: libs synth $(patsubst final,$(LAYOUT_DIR)/final.odb,$(FLOW_STAGES))

# Equivalence of the last netlist that the flow wrote, or of NETLIST
# A layout netlist is proved through the netlists before it: the synthesized
# one against the RTL, with the synthesis's hints, then each against the one
# before. The clock tree stage copies clock gates, and the copies pair only
# between two netlists. The placed netlist of release 1.1 against the RTL ran
# past 10 minutes, where placement had rebuilt 7,526 cells of logic; through
# the synthesized netlist the two proofs took 85 s.
EQUIV_CHAIN := $(SYNTH_NETLIST) $(FLOW_NETLISTS)

.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	netlist="$(NETLIST)"; \
	if [ -z "$$netlist" ]; then \
	  for candidate in $(EQUIV_CHAIN); do \
	    if [ -f "$$candidate" ]; then netlist=$$candidate; fi; \
	  done; \
	fi; \
	earlier=""; via=""; \
	for candidate in $(EQUIV_CHAIN); do \
	  if [ "$$candidate" = "$$netlist" ]; then via=$$earlier; break; fi; \
	  earlier="$$earlier $$candidate"; \
	done; \
	echo "equivalence: $$netlist, through:$${via:- nothing}"; \
	$(call prove_equal,$$netlist,$(SYNTH_DIR)/stages,$(EQUIV_DIR),$(LIBS)/SS.list,$(RTL),$$via)

# Two inputs of one gate swapped in a copy of the last flow netlist: the proof
# must end in a difference (exit 1), not in a pass or in no answer.
EQUIV_TEST_DIR := $(BUILD)/equiv_test

.PHONY: equiv-test
equiv-test: $(SYNTH_NETLIST)
	@test -n "$(FLOW_NETLISTS)" || { echo "equiv-test: the flow writes no netlist" >&2; exit 1; }
	rm -rf $(EQUIV_TEST_DIR) && mkdir -p $(EQUIV_TEST_DIR)
	python3 scripts/spoil_netlist.py $(lastword $(FLOW_NETLISTS)) -o $(EQUIV_TEST_DIR)/spoiled.v
	rc=0; $(call prove_equal,$(EQUIV_TEST_DIR)/spoiled.v,$(SYNTH_DIR)/stages,$(EQUIV_TEST_DIR)/work,$(LIBS)/SS.list,$(RTL),$(filter-out $(lastword $(FLOW_NETLISTS)),$(EQUIV_CHAIN))) || rc=$$?; \
	if [ $$rc -eq 1 ]; then echo "equiv-test: the spoiled netlist differs, as it must"; \
	else echo "equiv-test: exit $$rc on the spoiled netlist, where 1 is wanted" >&2; exit 1; fi

# Sign-off
EARLY_INPUT ?= $(SYNTH_NETLIST)

.PHONY: early
early: $(EARLY_INPUT)
	signoff run $(SIGNOFF) --early $(EARLY_INPUT)

# One of the project's own checks (OWN_CHECK=target). A check whose miss
# signoff/pending lists under its key (OWN_CHECK_KEYS) is reported open and
# passes, and one that passes while still listed fails. CI and make signoff
# both run the own checks through this target.
OWN_CHECKS     := scan-shift reset-x check-clock check-trunk check-cells check-placed check-final check-ir
OWN_CHECK_KEYS := check-clock=clock_tree check-placed=placed_cells

.PHONY: own-check
own-check:
	@test -n "$(OWN_CHECK)" || { echo "own-check: give OWN_CHECK" >&2; exit 1; }
	@key="$(patsubst $(OWN_CHECK)=%,%,$(filter $(OWN_CHECK)=%,$(OWN_CHECK_KEYS)))"; \
	listed=0; [ -n "$$key" ] && grep -q "^$$key[[:space:]]" signoff/pending && listed=1; \
	if $(MAKE) --no-print-directory $(OWN_CHECK); then \
	  [ $$listed -eq 0 ] || { echo "$(OWN_CHECK) passes, but signoff/pending still lists $$key: remove the row" >&2; exit 1; }; \
	elif [ $$listed -eq 1 ]; then \
	  echo "$(OWN_CHECK) misses, listed in signoff/pending as $$key"; \
	else \
	  exit 1; \
	fi

# The whole sign-off, then the project's own checks of the routed layout and
# its netlist. Every check runs, and the target fails when any of them fails.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: all
	rc=0; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || rc=1; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory own-check OWN_CHECK=$$check || { echo "make signoff: $$check failed"; rc=1; }; \
	done; \
	exit $$rc

.PHONY: ci
ci:
	scripts/ci.sh

-include tools/sim.mk

.PHONY: clean
clean:
	rm -rf $(LIBS) $(SYNTH_DIR) $(STAMPS) $(EQUIV_DIR) $(EQUIV_TEST_DIR)
