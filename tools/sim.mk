# SIMULATION
# The simulator is Poppy. Verilator builds the same testbench as sign-off does.
SIM_BUILD := $(BUILD)/sim
SIM_SEED ?= 1
PERIOD_NS ?= 12.8
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref
CELL_MODELS := -v $(KIT_VERILOG)/sky130_fd_sc_hd/verilog/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL := $(KIT_VERILOG)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_RTL := rtl/corr_pkg.sv $(filter-out rtl/corr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
POPPY := poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 --cache $(SIM_BUILD)/cache

.PHONY: bench bench-verilator latency xcheck model-test vectors

# the design's file list, written again on every call so that SIM_RTL may name a copy or a netlist
.PHONY: $(SIM_BUILD)/design.f
$(SIM_BUILD)/design.f:
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_DEFINES) $(CELL_MODELS) $(SRAM_MODEL) $(SIM_RTL) > $@

# every run of tb/bench_runs.txt, each with the clock period last; the memory model's
# access messages are left out of the logs
SIM_QUIET := grep -v ' Reading \| Writing '
bench: $(SIM_BUILD)/design.f
	@mkdir -p $(SIM_BUILD)/bench
	@status=0; while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
	  $(POPPY) -f $(SIM_BUILD)/design.f -f tb/sabine_corr_tb.f --top sabine_corr_tb --seed $(SIM_SEED) \
	    $$plusargs +period_ns=$(PERIOD_NS) 2>&1 | $(SIM_QUIET) > $(SIM_BUILD)/bench/$$name.log; \
	  exit_code=$${PIPESTATUS[0]}; \
	  if [ $$exit_code -eq 0 ] && grep -q '^BENCH PASS$$' $(SIM_BUILD)/bench/$$name.log; then \
	    echo "$$name: PASS $$(grep '^FIGURE' $(SIM_BUILD)/bench/$$name.log | tr '\n' ' ')"; \
	  else echo "$$name: FAIL (exit $$exit_code) $$(grep -m1 '^ERROR' $(SIM_BUILD)/bench/$$name.log)"; status=1; fi; \
	done < tb/bench_runs.txt; exit $$status

bench-verilator:
	THREADS=4 PERIOD_NS=$(PERIOD_NS) tb/run_verilator.sh $(SIM_BUILD)/verilator

latency: $(SIM_BUILD)/design.f
	$(POPPY) -f $(SIM_BUILD)/design.f -f tb/latency_tb.f --top latency_tb --seed $(SIM_SEED) \
	  +period_ns=$(PERIOD_NS) 2>&1 | $(SIM_QUIET) > $(SIM_BUILD)/latency.log; \
	  exit_code=$${PIPESTATUS[0]}; grep '^FIGURE\|^ERROR\|^bank\|PASS\|FAIL' $(SIM_BUILD)/latency.log; \
	  [ $$exit_code -eq 0 ] && grep -q '^LATENCY PASS$$' $(SIM_BUILD)/latency.log

# four states from an unknown start
xcheck: $(SIM_BUILD)/design.f
	$(POPPY) -f $(SIM_BUILD)/design.f -f tb/xcheck_tb.f --top xcheck_tb --seed $(SIM_SEED) \
	  +period_ns=$(PERIOD_NS) 2>&1 | $(SIM_QUIET) > $(SIM_BUILD)/xcheck.log; \
	  grep '^ERROR\|PASS\|FAIL' $(SIM_BUILD)/xcheck.log; grep -q '^XCHECK PASS$$' $(SIM_BUILD)/xcheck.log

model-test:
	python3 -m pytest -q -p no:cacheprovider model

vectors:
	python3 model/sabine_corr.py vectors tests/cases/vectors --seed 1

# share of cycles in which each register group's load enable is high, in the workload run; the
# DUTY lines feed scripts/gating_estimate.py and the power by clock gate of make top-analysis
.PHONY: enable-duty
enable-duty: $(SIM_BUILD)/design.f
	$(POPPY) -f $(SIM_BUILD)/design.f -f tb/sabine_corr_tb.f scripts/enable_duty.sv --top sabine_corr_tb \
	  --seed 1 +test=workload +seed=1 +period_ns=$(PERIOD_NS) 2>&1 | $(SIM_QUIET) > $(SIM_BUILD)/enable_duty.log; \
	  exit_code=$${PIPESTATUS[0]}; grep '^DUTY' $(SIM_BUILD)/enable_duty.log > $(SIM_BUILD)/enable_duty.txt; \
	  cat $(SIM_BUILD)/enable_duty.txt; [ $$exit_code -eq 0 ] && grep -q '^BENCH PASS$$' $(SIM_BUILD)/enable_duty.log
