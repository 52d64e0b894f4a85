# Bench runs in Poppy, four-state, beside the Verilator runs that sign-off makes

SIM_DIR     ?= build/sim
SIM_SEED    ?= 1
SIM_PERIOD  ?= 0.714
SIM_THREADS ?= 2
SIM_RUNS    ?= workload conflicts back_to_back one_bank table ready_random coarse reset \
               tile_length window random:1 random:2

SIM_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# kit cells instantiated in the RTL come from the platform's models, read as a library
$(SIM_DIR)/bench.f: $(wildcard rtl/*.sv tb/macros/*.v) tb/busselton_vbs_tb.sv
	mkdir -p $(SIM_DIR)
	ls $(SIM_CELLS)/asap7sc7p5t_*.v | sed 's/^/-v /' > $@
	ls rtl/*.sv tb/macros/*.v tb/busselton_vbs_tb.sv >> $@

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
