# Clock tree and power grid checks of the layout, each with a test on a bad
# input that the check must reject

CHECK_DIR := $(BUILD)/checks
check_env = LIB_LIST=$(LIBS)/SS.list SDC_FILES="$(SDC_FUNC)" LAYOUT_DIR=$(CHECK_DIR)

# Clock tree on the latest stage that has one: the routed layout after the ECO
# stage, with its extracted parasitics, once it exists, else the clock tree stage
CLOCK_STAGE := $(if $(wildcard $(LAYOUT_DIR)/eco.odb),eco,cts)
CLOCK_SPEF  := $(if $(filter eco,$(CLOCK_STAGE)),$(LAYOUT_DIR)/eco.spef)

.PHONY: check-clock check-clock-test
check-clock: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb $(CLOCK_SPEF) | $(LIB_LISTS)
	mkdir -p $(CHECK_DIR)
	$(check_env) CLOCK_DB=$< CLOCK_SPEF="$(CLOCK_SPEF)" CLOCK_REPORT=$(CHECK_DIR)/clock_$(CLOCK_STAGE).rpt \
	  $(call layout,scripts/clock_skew.tcl) > $(CHECK_DIR)/clock_$(CLOCK_STAGE).log 2>&1 \
	  || { tail -n 20 $(CHECK_DIR)/clock_$(CLOCK_STAGE).log; exit 1; }
	grep -E "^(PASS|FAIL)" $(CHECK_DIR)/clock_$(CLOCK_STAGE).rpt

# The placed layout has no tree yet, so one net from the root mux drives
# every clock pin, and the check must fail it on slew
check-clock-test: $(LAYOUT_DIR)/place.odb | $(LIB_LISTS)
	mkdir -p $(CHECK_DIR)
	@if $(check_env) CLOCK_DB=$< CLOCK_REPORT=$(CHECK_DIR)/clock_bad.rpt \
	     $(call layout,scripts/clock_skew.tcl) > $(CHECK_DIR)/clock_bad.log 2>&1; then \
	  echo "clock_skew.tcl passed a layout without a clock tree" >&2; exit 1; \
	fi
	@grep -q "^FAIL  slew" $(CHECK_DIR)/clock_bad.rpt \
	  || { echo "clock_skew.tcl failed the layout without a tree, but not on slew" >&2; \
	       tail -n 20 $(CHECK_DIR)/clock_bad.log; exit 1; }
	@echo "clock_skew.tcl rejects the layout without a clock tree"

# Static IR drop on the clock tree stage, whose cell power includes the tree
.PHONY: check-ir check-ir-test
check-ir: $(LAYOUT_DIR)/cts.odb | $(LIB_LISTS)
	mkdir -p $(CHECK_DIR)
	$(check_env) IR_DB=$< IR_REPORT=$(CHECK_DIR)/ir_cts.rpt \
	  $(call layout,scripts/ir_drop.tcl) > $(CHECK_DIR)/ir_cts.log 2>&1 \
	  || { tail -n 20 $(CHECK_DIR)/ir_cts.log; exit 1; }
	cat $(CHECK_DIR)/ir_cts.rpt

# A copy of the clock tree stage whose M5 straps stand four times as far
# apart, which must fail on drop and not on an error of its own
check-ir-test: $(LAYOUT_DIR)/cts.odb | $(LIB_LISTS)
	mkdir -p $(CHECK_DIR)
	printf '%s\n' 'source flow/load.tcl' 'read_db $$::env(IR_FROM)' \
	  'set block [ord::get_db_block]' 'set db_units [$$block getDbUnitsPerMicron]' \
	  'set core [$$block getCoreArea]' \
	  'set core_lx [expr {double([$$core xMin]) / $$db_units}]' \
	  'set core_w [expr {double([$$core dx]) / $$db_units}]' \
	  'pdngen -ripup' 'set m5_pitch_um [expr {4 * $$m5_pitch_um}]' 'source flow/grid.tcl' \
	  'write_db $$::env(IR_TO)' > $(CHECK_DIR)/sparse_grid.tcl
	$(check_env) IR_FROM=$< IR_TO=$(CHECK_DIR)/sparse_grid.odb \
	  $(call layout,$(CHECK_DIR)/sparse_grid.tcl) > $(CHECK_DIR)/sparse_grid.log 2>&1 \
	  || { tail -n 20 $(CHECK_DIR)/sparse_grid.log; exit 1; }
	@if $(check_env) IR_DB=$(CHECK_DIR)/sparse_grid.odb IR_REPORT=$(CHECK_DIR)/ir_bad.rpt \
	     $(call layout,scripts/ir_drop.tcl) > $(CHECK_DIR)/ir_bad.log 2>&1; then \
	  echo "ir_drop.tcl passed the sparse grid" >&2; exit 1; \
	fi
	@grep -q "^FAIL  V" $(CHECK_DIR)/ir_bad.rpt \
	  || { echo "ir_drop.tcl failed the sparse grid, but not on drop" >&2; \
	       tail -n 20 $(CHECK_DIR)/ir_bad.log; exit 1; }
	@grep "^FAIL" $(CHECK_DIR)/ir_bad.rpt
	@echo "ir_drop.tcl rejects the sparse grid"

# Cell counts of the routed netlist: SLVT share, scan flops and macros. Fill
# and taps count apart from the logic.
CELLS_NETLIST ?= $(LAYOUT_DIR)/final.v
CELLS_REPORT  := $(CHECK_DIR)/cells_$(notdir $(basename $(CELLS_NETLIST)))

.PHONY: check-cells check-cells-test check-placed
check-cells: $(CELLS_NETLIST)
	mkdir -p $(CHECK_DIR)
	python3 scripts/cell_report.py $< -o $(CELLS_REPORT).txt \
	  || { grep -E "^(cells|placed_cells|slvt_pct) " $(CELLS_REPORT).txt; exit 1; }
	grep -E "^(cells|placed_cells|physical_cells|slvt_pct) " $(CELLS_REPORT).txt

# The plan's 80,000 placed cells, with a target of 90,000 from release 1.1.
# Taps, fill and macros are not counted.
PLACED_CELL_TARGET := 90000

check-placed: $(CELLS_NETLIST)
	mkdir -p $(CHECK_DIR)
	python3 scripts/cell_report.py $< -o $(CELLS_REPORT)_placed.txt --max-placed $(PLACED_CELL_TARGET) \
	  || { grep -E "^placed_cells " $(CELLS_REPORT)_placed.txt; exit 1; }
	grep -E "^placed_cells " $(CELLS_REPORT)_placed.txt

# The bad netlist is half SLVT and far under the placed-cell target. Its SLVT
# share must fail check-cells through own-check whether or not placed_cells
# is listed in signoff/pending.
check-cells-test:
	mkdir -p $(CHECK_DIR)
	@if python3 scripts/cell_report.py tests/cases/cells_bad.v -o $(CHECK_DIR)/cells_bad.txt 2> $(CHECK_DIR)/cells_bad.log; then \
	  echo "cell_report.py passed a netlist with half its cells SLVT" >&2; exit 1; \
	fi
	@grep -q "SLVT holds 50.0%" $(CHECK_DIR)/cells_bad.log \
	  || { echo "cell_report.py failed the bad netlist, but not on SLVT" >&2; exit 1; }
	@echo "cell_report.py rejects the netlist with half its cells SLVT"
	@if python3 scripts/cell_report.py tests/cases/cells_bad.v -o $(CHECK_DIR)/cells_many.txt --max-placed 3 \
	     2> $(CHECK_DIR)/cells_many.log; then \
	  echo "cell_report.py passed a netlist over its placed-cell target" >&2; exit 1; \
	fi
	@grep -q "placed standard cells, more than the target of 3" $(CHECK_DIR)/cells_many.log \
	  || { echo "cell_report.py failed the netlist, but not on its placed-cell target" >&2; exit 1; }
	@echo "cell_report.py rejects a netlist over its placed-cell target"
	@if $(MAKE) --no-print-directory own-check OWN_CHECK=check-cells CELLS_NETLIST=tests/cases/cells_bad.v \
	     > $(CHECK_DIR)/cells_bad_own.log 2>&1; then \
	  echo "own-check passed check-cells on the netlist with half its cells SLVT" >&2; exit 1; \
	fi
	@grep -q "SLVT holds 50.0%" $(CHECK_DIR)/cells_bad_own.log \
	  || { echo "own-check failed check-cells on the bad netlist, but not on SLVT" >&2; exit 1; }
	@if grep -q "^placed_cells[[:space:]]" signoff/pending; then state="listed"; else state="not listed"; fi; \
	  echo "own-check fails check-cells on the netlist with half its cells SLVT, with placed_cells $$state in signoff/pending"

# Slack gate of the stage logs, on cases that it must fail or pass. A listed
# miss passes as open, and a listed stage whose slack is met fails.
gate_case = rc=0; python3 scripts/slack_gate.py $(1) > $(CHECK_DIR)/slack_gate.log 2>&1 || rc=$$?; \
	if [ $$rc -eq $(2) ] && grep -q "$(3)" $(CHECK_DIR)/slack_gate.log; then \
	  echo "slack_gate.py $(1): exit $$rc, as it must"; \
	else \
	  echo "slack_gate.py $(1): exit $$rc, where $(2) with '$(3)' is wanted" >&2; \
	  cat $(CHECK_DIR)/slack_gate.log >&2; exit 1; \
	fi

.PHONY: slack-gate-test
slack-gate-test:
	@mkdir -p $(CHECK_DIR)
	@$(call gate_case,tests/cases/slack_gate_bad.log --stage place --pending /dev/null,1,NOT LISTED as place_setup_slack)
	@$(call gate_case,tests/cases/slack_gate_bad.log --stage place --pending tests/cases/slack_gate.pending,0,listed in signoff/pending as place_setup_slack)
	@$(call gate_case,tests/cases/slack_gate_met.log --stage place --pending tests/cases/slack_gate.pending,1,remove the row)
	@$(call gate_case,tests/cases/slack_gate_shift_hold_bad.log --stage shift_hold --pending /dev/null,1,NOT LISTED as shift_hold_slack)
	@$(call gate_case,tests/cases/slack_gate_met.log --stage shift_hold --pending /dev/null,1,gives no hold slack)
	@$(call gate_case,tests/cases/slack_gate_bad.log --pending /dev/null,1,is no stage log)

# Documents parse without a warning, and the check rejects a malformed table
DOCS := $(sort $(wildcard doc/*.rst runs/*.rst)) tools/README.rst

.PHONY: check-docs check-docs-test
check-docs:
	python3 scripts/check_docs.py $(DOCS)

check-docs-test:
	mkdir -p $(CHECK_DIR)
	@if python3 scripts/check_docs.py tests/cases/docs_bad.rst > $(CHECK_DIR)/docs_bad.log 2>&1; then \
	  echo "check_docs.py passed a malformed table" >&2; exit 1; \
	fi
	@grep -q "Malformed table" $(CHECK_DIR)/docs_bad.log \
	  || { echo "check_docs.py failed the bad document, but not on its table" >&2; exit 1; }
	@echo "check_docs.py rejects the malformed table"
