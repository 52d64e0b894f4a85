# Bench runs in Poppy, four-state, beside the Verilator runs that sign-off makes

SIM_DIR     ?= build/sim
SIM_SEED    ?= 1
SIM_PERIOD  ?= 0.714
SIM_THREADS ?= 2
SIM_RUNS    ?= workload conflicts back_to_back one_bank table ready_random coarse reset \
               tile_length window random:1 random:2

SIM_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# RTL and bench, the project's own unless the ECO's patched copies are given
SIM_RTL     ?= $(sort $(wildcard rtl/*.sv))
SIM_BENCH   ?= tb/busselton_vbs_tb.sv

# kit cells instantiated in the RTL come from the platform's models, read as a library
$(SIM_DIR)/bench.f: $(SIM_RTL) $(wildcard tb/macros/*.v) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	ls $(SIM_CELLS)/asap7sc7p5t_*.v | sed 's/^/-v /' > $@
	ls $(SIM_RTL) tb/macros/*.v $(SIM_BENCH) >> $@

# A run passes only when the simulator exits 0 and the log's last line is BENCH PASS.
.PHONY: sim
sim: $(SIM_DIR)/bench.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  test=$${run%%:*}; args="+test=$$test"; \
	  case $$run in *:*) args="$$args +seed=$${run#*:}";; esac; \
	  log=$(SIM_DIR)/$$(echo $$run | tr ':' '_').log; \
	  poppy sim -f $< --top busselton_vbs_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $$args +period_ns=$(SIM_PERIOD) \
	    > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "pass  $$run"; else echo "FAIL  $$run (exit $$rc, $$log)"; failed=1; fi; \
	done; \
	exit $$failed

# Netlist simulations: the last netlist that the flow wrote, or NETLIST. The kit models
# its cells at regular Vt only, so the other flavours get wrappers, written beside the runs.
SIM_NETLIST = $(or $(NETLIST),$(lastword $(wildcard $(FLOW_NETLISTS))))
SIM_CELL_FILES = $(sort $(wildcard $(SIM_CELLS)/asap7sc7p5t_*.v))
GATE_SIM = $(SIM) sim -nospecify --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# $(call netlist_list,NETLIST,OUT_DIR,BENCH) writes OUT_DIR/netlist.f
define netlist_list
	python3 scripts/netlist_sim.py cells $(1) $(SIM_CELLS) -o $(2)/cells.v
	{ for model in $(SIM_CELL_FILES) $(2)/cells.v; do echo "-v $$model"; done; \
	  ls tb/macros/*.v; echo $(1); echo $(3); } > $(2)/netlist.f
endef

# $(call expect,LOG,EXIT,WORD): passes when the run exited 0 and its last line is WORD
expect = if [ $(2) -eq 0 ] && [ "$$(tail -n 1 $(1))" = "$(3)" ]; then echo "pass  $(1)"; \
         else echo "FAIL  $(1) (exit $(2))"; tail -n 5 $(1); exit 1; fi

# $(call expect_failure,LOG,EXIT,WORD): passes when the run failed with WORD in its log
expect_failure = if [ $(2) -ne 0 ] && grep -q "$(3)" $(1); then echo "pass  $(1) fails as it must"; \
                 else echo "FAIL  $(1) passed a deliberate fault (exit $(2))"; exit 1; fi

.PHONY: scan-shift scan-shift-test
scan-shift:
	@test -n "$(SIM_NETLIST)" || { echo "scan-shift: no netlist; run the layout or give NETLIST" >&2; exit 1; }
	rm -rf $(SIM_DIR)/scan && mkdir -p $(SIM_DIR)/scan
	report=$(dir $(SIM_NETLIST))reports/scan_chains.rpt; \
	python3 scripts/scan_shift.py chains $(SIM_NETLIST) -o $(SIM_DIR)/scan/chains.txt \
	  $$([ -f $$report ] && echo --report $$report)
	$(call netlist_list,$(SIM_NETLIST),$(SIM_DIR)/scan,tb/scan_shift_tb.sv)
	rc=0; $(GATE_SIM) -f $(SIM_DIR)/scan/netlist.f --top scan_shift_tb +chains=$(SIM_DIR)/scan/chains.txt \
	  > $(SIM_DIR)/scan/shift.log 2>&1 || rc=$$?; \
	grep -E "^chain" $(SIM_DIR)/scan/shift.log; \
	$(call expect,$(SIM_DIR)/scan/shift.log,$$rc,SCAN PASS)

# One SI pin of chain 0 tied low in a copy: the tracer and the simulation must both reject it.
scan-shift-test: scan-shift
	rm -rf $(SIM_DIR)/scan_bad && mkdir -p $(SIM_DIR)/scan_bad
	python3 scripts/scan_shift.py cut $(SIM_NETLIST) -o $(SIM_DIR)/scan_bad/cut.v --chains $(SIM_DIR)/scan/chains.txt
	rc=0; python3 scripts/scan_shift.py chains $(SIM_DIR)/scan_bad/cut.v -o $(SIM_DIR)/scan_bad/chains.txt \
	  > $(SIM_DIR)/scan_bad/chains.log 2>&1 || rc=$$?; \
	$(call expect_failure,$(SIM_DIR)/scan_bad/chains.log,$$rc,FAIL)
	$(call netlist_list,$(SIM_DIR)/scan_bad/cut.v,$(SIM_DIR)/scan_bad,tb/scan_shift_tb.sv)
	rc=0; $(GATE_SIM) -f $(SIM_DIR)/scan_bad/netlist.f --top scan_shift_tb +chains=$(SIM_DIR)/scan/chains.txt \
	  > $(SIM_DIR)/scan_bad/shift.log 2>&1 || rc=$$?; \
	$(call expect_failure,$(SIM_DIR)/scan_bad/shift.log,$$rc,SCAN FAIL)

# Four-state reset from an unknown start, on the RTL and on the netlist
.PHONY: reset-x reset-x-test
reset-x: $(SIM_DIR)/bench.f
	@test -n "$(SIM_NETLIST)" || { echo "reset-x: no netlist; run the layout or give NETLIST" >&2; exit 1; }
	rm -rf $(SIM_DIR)/reset_x && mkdir -p $(SIM_DIR)/reset_x
	grep -v $(notdir $(SIM_BENCH)) $(SIM_DIR)/bench.f > $(SIM_DIR)/reset_x/rtl.f
	echo tb/reset_x_tb.sv >> $(SIM_DIR)/reset_x/rtl.f
	rc=0; $(SIM) sim -f $(SIM_DIR)/reset_x/rtl.f --top reset_x_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS) > $(SIM_DIR)/reset_x/rtl.log 2>&1 || rc=$$?; \
	$(call expect,$(SIM_DIR)/reset_x/rtl.log,$$rc,RESET X PASS)
	$(call netlist_list,$(SIM_NETLIST),$(SIM_DIR)/reset_x,tb/reset_x_tb.sv)
	rc=0; $(GATE_SIM) -f $(SIM_DIR)/reset_x/netlist.f --top reset_x_tb > $(SIM_DIR)/reset_x/netlist.log 2>&1 || rc=$$?; \
	$(call expect,$(SIM_DIR)/reset_x/netlist.log,$$rc,RESET X PASS)

# The fence's out_valid flop cut off from its reset in a copy: the check must fail.
reset-x-test: reset-x
	rm -rf $(SIM_DIR)/reset_x_bad && mkdir -p $(SIM_DIR)/reset_x_bad
	python3 scripts/netlist_sim.py hold $(SIM_NETLIST) -o $(SIM_DIR)/reset_x_bad/held.v --flop 'u_fence.out_valid$$'
	$(call netlist_list,$(SIM_DIR)/reset_x_bad/held.v,$(SIM_DIR)/reset_x_bad,tb/reset_x_tb.sv)
	rc=0; $(GATE_SIM) -f $(SIM_DIR)/reset_x_bad/netlist.f --top reset_x_tb > $(SIM_DIR)/reset_x_bad/netlist.log 2>&1 || rc=$$?; \
	$(call expect_failure,$(SIM_DIR)/reset_x_bad/netlist.log,$$rc,RESET X FAIL)
