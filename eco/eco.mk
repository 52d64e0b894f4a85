# Release 1.2: the mixed-quad change as a functional ECO on the routed block of
# release 1.1, included by the Makefile after flow/flow.mk
#
# The change's RTL, model and testbench are a patch, applied to a copy of the
# sources under build/. The copy is synthesized with the settings of 1.1, the
# registers that differ are checked against the expected list, and the ECO
# stage adds the new logic to the routed 1.1 database.

ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCH     := eco/mixed_quads.patch
ECO_SOURCES   := $(RTL) $(sort $(wildcard model/*.py tb/*.sv tb/macros/*.v))
ECO_RTL_NAMES := $(notdir $(RTL))
ECO_RTL       := $(addprefix $(ECO_SRC)/rtl/,$(ECO_RTL_NAMES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_CONES     := $(ECO_DIR)/cones
ECO_LAYOUT    := $(ECO_DIR)/layout
ECO_START     := $(LAYOUT_DIR)/final

# Patched sources, with the bench cases written again by the patched model
$(eval $(call stamp,eco_src,$(ECO_PATCH) $(ECO_SOURCES),))

$(ECO_SRC)/.done: $(STAMPS)/eco_src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	mkdir -p $(ECO_SRC)/tests/cases
	cd $(ECO_SRC) && python3 model/gen_cases.py tests/cases > gen_cases.log
	touch $@

$(ECO_RTL): $(ECO_SRC)/.done

.PHONY: eco-src
eco-src: $(ECO_SRC)/.done

# Synthesis of the patched RTL with the settings of release 1.1
$(eval $(call stamp,eco_synth,$(ECO_RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) $(SDC_HELPER) $(STAMPS)/libs.stamp,$(SYNTH_VERSION) threads $(THREADS)))

$(ECO_NETLIST): $(STAMPS)/eco_synth.stamp | $(LIB_LISTS)
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(LIBS)/SS.list,$(SDC_FUNC),$(ECO_SYNTH_DIR),$(ECO_RTL)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/cell_report.py $@ -o $(ECO_SYNTH_DIR)/cells.txt || { mv $@ $@.rejected; exit 1; }

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# Registers that differ from release 1.1, and the logic to add
$(eval $(call stamp,eco_cones,scripts/eco_cones.py eco/registers.expected $(STAMPS)/eco_synth.stamp $(STAMPS)/final.stamp,))

$(ECO_CONES)/patch.tcl: $(STAMPS)/eco_cones.stamp $(ECO_NETLIST) $(ECO_START).v
	rm -rf $(ECO_CONES) && mkdir -p $(ECO_CONES)
	python3 scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) --routed $(ECO_START).v \
	  --libs $(LIBS)/SS.list --expected eco/registers.expected --out $(ECO_CONES) | tee $(ECO_CONES)/cones.log

.PHONY: eco-cones
eco-cones: $(ECO_CONES)/patch.tcl

# $(call eco_stage,NAME,SCRIPT,ENV): a layout session in the ECO's folder
define eco_stage
	mkdir -p $(ECO_LAYOUT)
	start=$$(date +%s); \
	NETLIST=$(ECO_NETLIST) SDC_FILES="$(SDC_FUNC)" LIB_LIST=$(LIBS)/SS.list LAYOUT_DIR=$(ECO_LAYOUT) \
	  LAYOUT_HOOKS="$(LAYOUT_HOOKS)" $(3) $(let THREADS,$(LAYOUT_THREADS),$(call layout,$(2))) \
	  > $(ECO_LAYOUT)/$(1).log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/$(1).log; exit 1; }; \
	echo "$(1)_seconds $$(( $$(date +%s) - start ))" > $(ECO_LAYOUT)/$(1).runtime
endef

# The ECO stage: patch, placement, clocks, scan, routing and repair
ECO1_INPUTS := eco/eco1.tcl eco/mixed_quads.tcl eco/scan.tcl eco/settings.tcl flow/corners.tcl \
               flow/settings/route.tcl $(STAMPS)/eco_cones.stamp

$(eval $(call stamp,eco1,$(ECO1_INPUTS),$(PNR_VERSION) $(LAYOUT_HOOKS)))

$(ECO_LAYOUT)/eco1.odb $(ECO_LAYOUT)/eco1.def $(ECO_LAYOUT)/eco1.v $(ECO_LAYOUT)/eco1.spef &: \
        $(STAMPS)/eco1.stamp $(ECO_CONES)/patch.tcl $(ECO_START).odb
	$(call eco_stage,eco1,eco/eco1.tcl,ECO_START=$(ECO_START).odb ECO_START_SPEF=$(ECO_START).spef ECO_PATCH=$(ECO_CONES)/patch.tcl)
	grep -h "^eco1\|^router violations" $(ECO_LAYOUT)/eco1.log

# Final: checked database, DEF, netlist, parasitics and the GDS, as for 1.1
$(eval $(call stamp,eco1_final,flow/final.tcl scripts/def_to_gds.py $(STAMPS)/eco1.stamp,$(PNR_VERSION) $(LAYOUT_HOOKS)))

$(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef &: \
        $(STAMPS)/eco1_final.stamp $(ECO_LAYOUT)/eco1.odb
	cp $(ECO_LAYOUT)/eco1.odb $(ECO_LAYOUT)/eco.odb
	$(call eco_stage,final,flow/final.tcl,)

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def scripts/def_to_gds.py
	python3 scripts/def_to_gds.py --def $< --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_FILES)) \
	  --black-box 'fakeregfile_*' --black-box 'fakeram_*' --out $@

.PHONY: eco1 eco1-final
eco1: $(ECO_LAYOUT)/eco1.odb
eco1-final: $(ECO_LAYOUT)/final.gds

# Equivalence of the ECO netlist: the patched RTL against its synthesis, then
# the ECO netlist against that
ECO_EQUIV_DIR := $(ECO_DIR)/equiv

.PHONY: eco-equiv
eco-equiv: $(ECO_LAYOUT)/final.v $(ECO_NETLIST)
	$(call prove_equal_eco,$(ECO_LAYOUT)/final.v,$(ECO_SYNTH_DIR)/stages,$(ECO_EQUIV_DIR),$(LIBS)/SS.list,$(ECO_RTL),$(ECO_NETLIST))

# The register check must stop on a change that widens an existing vector: the
# mixed flag put into the compactor's lane word renames the registers of every
# later lane.
ECO_WIDEN_DIR := $(ECO_DIR)/widen

.PHONY: eco-registers-test
eco-registers-test: $(ECO_SRC)/.done $(ECO_START).v | $(LIB_LISTS)
	rm -rf $(ECO_WIDEN_DIR) && mkdir -p $(ECO_WIDEN_DIR)/synth $(ECO_WIDEN_DIR)/cones
	cp -r $(ECO_SRC)/rtl $(ECO_WIDEN_DIR)/
	patch -d $(ECO_WIDEN_DIR) -p1 --no-backup-if-mismatch < tests/cases/eco_widen.patch
	$(call synthesize,$(LIBS)/SS.list,$(SDC_FUNC),$(ECO_WIDEN_DIR)/synth,$(addprefix $(ECO_WIDEN_DIR)/rtl/,$(ECO_RTL_NAMES))) \
	  > $(ECO_WIDEN_DIR)/synth/synth.log 2>&1 || { tail -n 30 $(ECO_WIDEN_DIR)/synth/synth.log; exit 1; }
	@rc=0; python3 scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_WIDEN_DIR)/synth/$(TOP).v \
	  --routed $(ECO_START).v --libs $(LIBS)/SS.list --expected eco/registers.expected \
	  --out $(ECO_WIDEN_DIR)/cones > $(ECO_WIDEN_DIR)/cones.log 2>&1 || rc=$$?; \
	if [ $$rc -eq 1 ] && grep -q "^FAIL  the registers that differ" $(ECO_WIDEN_DIR)/cones.log; then \
	  echo "eco_cones.py stops on the widened lane word: $$(grep -c '^UNEXPECTED' $(ECO_WIDEN_DIR)/cones.log) registers unexpected"; \
	else \
	  echo "eco_cones.py: exit $$rc on the widened lane word, where a stop on the register list is wanted" >&2; \
	  tail -n 5 $(ECO_WIDEN_DIR)/cones.log >&2; exit 1; \
	fi

# The project's own checks on the ECO layout, as on release 1.1's
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_SIM_DIR   := $(ECO_DIR)/sim
eco_check_env  = LIB_LIST=$(LIBS)/SS.list SDC_FILES="$(SDC_FUNC)" LAYOUT_DIR=$(ECO_CHECK_DIR)

.PHONY: eco-check-clock eco-check-trunk eco-check-cells eco-check-final eco-check-ir eco-scan-shift eco-reset-x
eco-check-clock: $(ECO_LAYOUT)/eco1.odb $(ECO_LAYOUT)/eco1.spef | $(LIB_LISTS)
	mkdir -p $(ECO_CHECK_DIR)
	$(eco_check_env) CLOCK_DB=$< CLOCK_SPEF=$(ECO_LAYOUT)/eco1.spef CLOCK_REPORT=$(ECO_CHECK_DIR)/clock.rpt \
	  $(call layout,scripts/clock_skew.tcl) > $(ECO_CHECK_DIR)/clock.log 2>&1 \
	  || { tail -n 20 $(ECO_CHECK_DIR)/clock.log; exit 1; }
	grep -E "^(PASS|FAIL)" $(ECO_CHECK_DIR)/clock.rpt

eco-check-trunk: $(ECO_LAYOUT)/eco1.def
	python3 scripts/trunk_layers.py $<

eco-check-cells: $(ECO_LAYOUT)/final.v
	mkdir -p $(ECO_CHECK_DIR)
	python3 scripts/cell_report.py $< -o $(ECO_CHECK_DIR)/cells_final.txt --max-placed $(PLACED_CELL_TARGET) \
	  || { grep -E "^(cells|placed_cells|slvt_pct) " $(ECO_CHECK_DIR)/cells_final.txt; exit 1; }
	grep -E "^(cells|placed_cells|physical_cells|slvt_pct) " $(ECO_CHECK_DIR)/cells_final.txt

eco-check-final: $(ECO_LAYOUT)/final.def
	CHECK_DEF=$< $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $<.check 2>&1 \
	  || { grep -E "FAIL|Error" $<.check; exit 1; }
	grep -E "^(PASS|FAIL)|check_floorplan" $<.check

# Drop on the routed ECO layout, whose cell power includes the tree
eco-check-ir: $(ECO_LAYOUT)/eco1.odb | $(LIB_LISTS)
	mkdir -p $(ECO_CHECK_DIR)
	$(eco_check_env) IR_DB=$< IR_REPORT=$(ECO_CHECK_DIR)/ir.rpt \
	  $(call layout,scripts/ir_drop.tcl) > $(ECO_CHECK_DIR)/ir.log 2>&1 \
	  || { tail -n 20 $(ECO_CHECK_DIR)/ir.log; exit 1; }
	cat $(ECO_CHECK_DIR)/ir.rpt

eco-scan-shift: $(ECO_LAYOUT)/final.v
	$(MAKE) --no-print-directory scan-shift NETLIST=$< SIM_DIR=$(ECO_SIM_DIR)

eco-reset-x: $(ECO_LAYOUT)/final.v $(ECO_SRC)/.done
	$(MAKE) --no-print-directory reset-x NETLIST=$< SIM_DIR=$(ECO_SIM_DIR) SIM_RTL="$(ECO_RTL)" SIM_BENCH=$(ECO_SRC)/tb/busselton_vbs_tb.sv

# Picture of the routed ECO layout, wires left out, with the cells that the
# stage added marked in red
$(ECO_LAYOUT)/final.png: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/eco1.odb scripts/layout_picture.tcl scripts/mark_picture.py
	LAYOUT_DEF=$< LAYOUT_PNG=$(ECO_LAYOUT)/plain.png LAYOUT_WIDTH_PX=1000 LAYOUT_ROUTING=0 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
	$(PYTHON_EXE) scripts/mark_picture.py $(ECO_LAYOUT)/plain.png $< $(ECO_LAYOUT)/reports/eco1_added.txt -o $@

.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/final.png
