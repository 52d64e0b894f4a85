# Layout stages of busselton_vbs, included by the Makefile
#
# Each stage reads the checkpoint of the one before and writes its own .odb
# and a DEF for the open tools. A stage runs again when the content of its
# scripts, its settings or the stage before it changes.

LAYOUT_DIR     := $(BUILD)/layout
LAYOUT_THREADS ?= 8
LAYOUT_PIN     ?=
LAYOUT_HOOKS   ?= $(PNR_HOOKS)
OPENROAD       ?= openroad

LAYOUT_SDC     := $(SDC_FUNC)
layout_env = NETLIST=$(SYNTH_NETLIST) SDC_FILES="$(LAYOUT_SDC)" LIB_LIST=$(LIBS)/SS.list \
             LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_HOOKS="$(LAYOUT_HOOKS)"

# $(call run_stage,NAME)
define run_stage
	mkdir -p $(LAYOUT_DIR)
	start=$$(date +%s); \
	$(layout_env) $(LAYOUT_PIN) $(let THREADS,$(LAYOUT_THREADS),$(call layout,flow/$(1).tcl)) > $(LAYOUT_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/$(1).log; exit 1; }; \
	echo "$(1)_seconds $$(( $$(date +%s) - start ))" > $(LAYOUT_DIR)/$(1).runtime
endef

# Floorplan: outline, macros, channels, taps, pins, clock root, grid, scan flops
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/load.tcl flow/settings.tcl flow/settings/platform.tcl \
                    flow/settings/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl \
                    flow/pin_order.cfg flow/clock_root.tcl flow/grid.tcl \
                    $(SYNTH_NETLIST) $(SDC_FUNC) $(STAMPS)/libs.stamp $(LAYOUT_HOOKS)

$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(PNR_VERSION) $(LAYOUT_HOOKS)))

$(LAYOUT_DIR)/floorplan.odb $(LAYOUT_DIR)/floorplan.def &: $(STAMPS)/floorplan.stamp | $(LIB_LISTS)
	$(call run_stage,floorplan)

.PHONY: floorplan
floorplan: $(LAYOUT_DIR)/floorplan.odb

# Place: global placement, scan stitch, port buffers, repair, legal placement
PLACE_INPUTS := flow/place.tcl flow/settings/place.tcl flow/scan_stitch.tcl flow/scan_procs.tcl flow/macro_ties.tcl \
                $(STAMPS)/floorplan.stamp

$(eval $(call stamp,place,$(PLACE_INPUTS),$(PNR_VERSION) $(LAYOUT_HOOKS)))

$(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/place.v &: \
        $(STAMPS)/place.stamp $(LAYOUT_DIR)/floorplan.odb
	$(call run_stage,place)

.PHONY: place
place: $(LAYOUT_DIR)/place.odb

# Clock tree: trunk and H-tree of our own, clock gates sized, leaf trees
CTS_INPUTS := flow/cts.tcl flow/settings/cts.tcl flow/clock_trunk.tcl flow/clock_gates.tcl \
              flow/sram_clocks.tcl flow/scan_restitch.tcl flow/scan_procs.tcl $(STAMPS)/place.stamp

$(eval $(call stamp,cts,$(CTS_INPUTS),$(PNR_VERSION) $(LAYOUT_HOOKS)))

$(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/cts.def $(LAYOUT_DIR)/cts.v &: \
        $(STAMPS)/cts.stamp $(LAYOUT_DIR)/place.odb
	$(call run_stage,cts)

.PHONY: cts
cts: $(LAYOUT_DIR)/cts.odb

FLOW_STAGES   += floorplan place cts
FLOW_NETLISTS += $(LAYOUT_DIR)/place.v $(LAYOUT_DIR)/cts.v
EARLY_INPUT   := $(LAYOUT_DIR)/place.def

# Floorplan and scan targets of the layout, and the check's own test on a
# spoiled copy of the placed DEF, which it must reject
.PHONY: check-floorplan check-floorplan-test
check-floorplan: $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/place.def
	@for def in $^; do \
	  CHECK_DEF=$$def $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    > $$def.check 2>&1 || { grep -E "FAIL|Error" $$def.check; exit 1; }; \
	  grep -E "^(PASS|FAIL)|check_floorplan" $$def.check; \
	done

# The same targets on the routed layout, fill left out of the utilization
.PHONY: check-final
check-final: $(LAYOUT_DIR)/final.def
	CHECK_DEF=$< $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $<.check 2>&1 \
	  || { grep -E "FAIL|Error" $<.check; exit 1; }
	grep -E "^(PASS|FAIL)|check_floorplan" $<.check

# A copy of the floorplan with 7,000 more flops must fail on its start
# utilization of about 64.8%.
check-floorplan-test: $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/floorplan.def
	BAD_FROM=$< BAD_TO=$(LAYOUT_DIR)/spoiled.def $(OPENROAD) -no_init -no_splash -exit \
	  tests/cases/floorplan_bad.tcl > $(LAYOUT_DIR)/spoiled.log 2>&1
	@if CHECK_DEF=$(LAYOUT_DIR)/spoiled.def $(OPENROAD) -no_init -no_splash -exit \
	     scripts/check_floorplan.tcl > $(LAYOUT_DIR)/spoiled.check 2>&1; then \
	  echo "check_floorplan passed a spoiled layout" >&2; exit 1; \
	fi
	@for item in macros keep_outs pins scan_chains; do \
	  grep -q "^FAIL  $$item " $(LAYOUT_DIR)/spoiled.check \
	    || { echo "check_floorplan missed the spoiled $$item" >&2; exit 1; }; \
	done
	@echo "check_floorplan rejects the spoiled layout"
	FULL_FROM=$(LAYOUT_DIR)/floorplan.def FULL_TO=$(LAYOUT_DIR)/spoiled_full.def $(OPENROAD) -no_init -no_splash -exit \
	  tests/cases/floorplan_full.tcl > $(LAYOUT_DIR)/spoiled_full.log 2>&1
	@if CHECK_DEF=$(LAYOUT_DIR)/spoiled_full.def $(OPENROAD) -no_init -no_splash -exit \
	     scripts/check_floorplan.tcl > $(LAYOUT_DIR)/spoiled_full.check 2>&1; then \
	  echo "check_floorplan passed a floorplan filled past its start utilization" >&2; exit 1; \
	fi
	@grep "^FAIL  utilization " $(LAYOUT_DIR)/spoiled_full.check \
	  || { echo "check_floorplan failed the filled floorplan, but not on utilization" >&2; exit 1; }
	@echo "check_floorplan rejects the floorplan filled past its start utilization"

# Share of the clock trunk on M6 and M7, from a routed DEF (ROUTED_DEF), and
# the script's own test on a trunk routed low
.PHONY: check-trunk check-trunk-test
ROUTED_DEF ?= $(LAYOUT_DIR)/eco.def
check-trunk: $(ROUTED_DEF)
	python3 scripts/trunk_layers.py $<

check-trunk-test:
	@if python3 scripts/trunk_layers.py tests/cases/trunk_layers_bad.def; then \
	  echo "trunk_layers.py passed a trunk routed low" >&2; exit 1; \
	fi
	@echo "trunk_layers.py rejects the trunk routed low"

# Picture of the placed layout
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

.PHONY: picture
picture: $(LAYOUT_DIR)/place.png

# Small picture of the placed block for the README: macros, channels, logic and
# pin edges, without wires. The viewer draws no standard cell narrower than
# about a pixel, so the block is drawn 1600 px wide and scaled down, with a
# short palette to keep the PNG between 100 and 200 KB.
SMALL_PICTURE_KB := 100 200

$(LAYOUT_DIR)/place_small.png: $(LAYOUT_DIR)/place.def scripts/layout_picture.tcl scripts/scale_picture.py
	LAYOUT_DEF=$< LAYOUT_PNG=$(LAYOUT_DIR)/place_wide.png LAYOUT_WIDTH_PX=1600 LAYOUT_ROUTING=0 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
	python3 scripts/scale_picture.py $(LAYOUT_DIR)/place_wide.png --width 1000 --colors 32 -o $@
	@size=$$(( $$(stat -c %s $@) / 1024 )); set -- $(SMALL_PICTURE_KB); \
	if [ $$size -lt $$1 ] || [ $$size -gt $$2 ]; then \
	  echo "$@: $$size KB, outside $$1 to $$2 KB" >&2; rm -f $@; exit 1; \
	fi; echo "$@: $$size KB"

.PHONY: picture-small
picture-small: $(LAYOUT_DIR)/place_small.png

# Route: repair at SS and FF, global and detailed routing, fill
ROUTE_INPUTS := flow/corners.tcl flow/shift_hold.tcl flow/scan_procs.tcl flow/route.tcl flow/settings/route.tcl \
                $(SDC_SHIFT) $(STAMPS)/cts.stamp

$(eval $(call stamp,route,$(ROUTE_INPUTS),$(PNR_VERSION) $(LAYOUT_HOOKS)))

$(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route.def $(LAYOUT_DIR)/route.v $(LAYOUT_DIR)/route.spef &: \
        $(STAMPS)/route.stamp $(LAYOUT_DIR)/cts.odb
	$(let LAYOUT_SDC,$(SDC_SHIFT),$(call run_stage,shift_hold))
	$(call run_stage,route)
	grep -h "^router violations\|^extracted" $(LAYOUT_DIR)/route.log

.PHONY: route
route: $(LAYOUT_DIR)/route.odb

FLOW_STAGES   += route
FLOW_NETLISTS += $(LAYOUT_DIR)/route.v

# ECO: setup, hold and slew misses on the extracted wires repaired on the
# routed block, with only the changed nets routed again. It passes the block
# through unchanged when nothing misses.
ECO_INPUTS := flow/eco.tcl flow/settings/eco.tcl flow/corners.tcl flow/settings/route.tcl $(STAMPS)/route.stamp

$(eval $(call stamp,eco,$(ECO_INPUTS),$(PNR_VERSION) $(LAYOUT_HOOKS)))

$(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/eco.def $(LAYOUT_DIR)/eco.v $(LAYOUT_DIR)/eco.spef &: \
        $(STAMPS)/eco.stamp $(LAYOUT_DIR)/route.odb
	$(call run_stage,eco)
	grep -h "^eco\|^router violations" $(LAYOUT_DIR)/eco.log

.PHONY: eco
eco: $(LAYOUT_DIR)/eco.odb

FLOW_STAGES   += eco
FLOW_NETLISTS += $(LAYOUT_DIR)/eco.v

# Final: checked database, DEF, netlist and parasitics, then the GDS merged
# from the DEF and the kit's cell layouts. The SRAM models have no layout and
# stay black boxes. The abstract, the SDC and the timing models are views of
# the hand-off, which flow/handoff.mk writes.
FINAL_INPUTS := flow/final.tcl scripts/def_to_gds.py $(STAMPS)/eco.stamp
GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(eval $(call stamp,final,$(FINAL_INPUTS),$(PNR_VERSION) $(LAYOUT_HOOKS)))

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef &: \
        $(STAMPS)/final.stamp $(LAYOUT_DIR)/eco.odb
	$(call run_stage,final)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def scripts/def_to_gds.py
	python3 scripts/def_to_gds.py --def $< --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_FILES)) \
	  --black-box 'fakeregfile_*' --black-box 'fakeram_*' --out $@

.PHONY: final
final: $(LAYOUT_DIR)/final.gds

FLOW_STAGES   += final
FLOW_NETLISTS += $(LAYOUT_DIR)/final.v

include flow/handoff.mk

# Picture of the routed block for the README
$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_WIDTH_PX=800 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

# Instances that each stage adds, by cause, from the stage databases
INSTANCE_STAGES := floorplan place cts shift_hold route eco final
INSTANCE_DIR    := $(LAYOUT_DIR)/instances

.PHONY: instance-growth
instance-growth: $(LAYOUT_DIR)/final.odb scripts/instance_list.tcl scripts/instance_growth.py
	mkdir -p $(INSTANCE_DIR)
	for stage in $(INSTANCE_STAGES); do \
	  INSTANCE_DB=$(LAYOUT_DIR)/$$stage.odb INSTANCE_LIST=$(INSTANCE_DIR)/$$stage.txt \
	    $(call layout,scripts/instance_list.tcl) > $(INSTANCE_DIR)/$$stage.log 2>&1 \
	    || { tail -n 20 $(INSTANCE_DIR)/$$stage.log; exit 1; }; \
	done
	python3 scripts/instance_growth.py --lists $(INSTANCE_DIR) --logs $(LAYOUT_DIR) \
	  --synth $(SYNTH_DIR)/cells.txt -o $(LAYOUT_DIR)/reports/instance_growth.txt
