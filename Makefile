# Sabine-CORR build: make test (CI), make signoff (full rebuild and sign-off)
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 8

.PHONY: all test signoff model clean

all: test

# TOOL AND FLOW RULES
-include tools/flow.mk
-include tools/sim.mk
-include flow/sabine_corr/top.mk
-include flow/sabine_corr/eco_1.mk
-include tools/eco.mk
-include formal/model.mk
-include tools/checks.mk
-include tools/handoff.mk

clean:
	rm -rf $(BUILD)/*

# SIGN-OFF
SIGNOFF_OUT := $(BUILD)/signoff
.PHONY: signoff-quad-function signoff-top-function signoff-eco-function signoff-quad-early signoff-top-early

signoff-quad-function:
	signoff run signoff/corr_quad.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_corr_quad

signoff-top-function:
	signoff run signoff/sabine_corr.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_sabine_corr

# The ECO's patched copy, with its bench, coverage and mutants
signoff-eco-function: eco-sources
	signoff run signoff/sabine_corr_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_sabine_corr_eco1

signoff-quad-early: quad-early
	signoff run signoff/corr_quad.toml --early $(QUAD_EARLY_DEF) --out $(SIGNOFF_OUT)/early_corr_quad

signoff-top-early: top-synth
	signoff run signoff/sabine_corr.toml --early $(TOP_DIR)/synth/sabine_corr.v -D quad_views=build/corr_quad/abstract --out $(SIGNOFF_OUT)/early_sabine_corr

# ECO 1's top, with the full sign-off's flags
.PHONY: signoff-eco
signoff-eco:
	signoff run signoff/sabine_corr_eco1.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_OUT)/sabine_corr_eco1

# CI
TEST_STEPS := model-test signoff-quad-function signoff-top-function latency xcheck \
  quad-gpl quad-equiv signoff-quad-early quad-check quad-check-cases signoff-top-early \
  eco-model-test signoff-eco-function

test:
	scripts/run_steps.sh $(TEST_STEPS)

# FULL SIGN-OFF
# Every level rebuilt to GDS, then sign-off of the partition before the top, the project's own
# checks and the hand-off views. Both levels are judged against the release bars, which
# compare the figures with runs/signoff.csv; a run of its own renews that record
# (make signoff-record).
.PHONY: signoff signoff-quad signoff-top signoff-record
SIGNOFF_FLAGS ?= --release

signoff-quad:
	signoff run signoff/corr_quad.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_OUT)/corr_quad

signoff-top:
	signoff run signoff/sabine_corr.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_OUT)/sabine_corr

signoff-record:
	signoff run signoff/corr_quad.toml --record -j $(THREADS) --out $(SIGNOFF_OUT)/record_corr_quad
	signoff run signoff/sabine_corr.toml --record -j $(THREADS) --out $(SIGNOFF_OUT)/record_sabine_corr
	signoff run signoff/sabine_corr_eco1.toml --record -j $(THREADS) --out $(SIGNOFF_OUT)/record_sabine_corr_eco1

signoff:
	LOG_DIR=build/signoff-steps scripts/run_steps.sh quad-final quad-views quad-equiv-final top-final top-equiv-final eco-final eco-equiv eco-model-test \
	  signoff-quad signoff-top signoff-eco own-checks own-checks-eco handoff-frozen check-views-frozen handoff check-views

# LAYOUT PICTURES
# doc/images/corr_quad.png is this picture reduced to 64 colours.
.PHONY: quad-image
quad-image: quad-final
	LAYOUT_LEFS="$(QUAD_LEFS)" LAYOUT_DEF=$(QUAD_FINAL_DEF) LAYOUT_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  LAYOUT_IMAGE=$(QUAD_DIR)/reports/final.png openroad -no_init -exit flow/sabine_corr/image.tcl
	convert $(QUAD_DIR)/reports/final.png -colors 64 -strip doc/images/corr_quad.png

# ANALYSIS
# Figures of the signed-off top that its report does not split, read from the sign-off run's
# folders as they stand (make signoff first; nothing here rebuilds them): the clock network's wire
# by layer (the upper levels and the nets under the trunk's rule apart), the inserted repeaters
# by the nets they drive with the power of each group against sign-off's figures, the power
# behind each clock gate, the clock latency at ss_100C_1v60 with the Liberty that sign-off takes
# for the SRAM, and the clock slew at every clock gate at tt_025C_1v80. Given a release's power
# table without the top's enable gates and the DUTY lines of the workload run, the clock gates'
# table adds the planned and measured savings.
# runs/sabine_corr/baseline_1_1.rst gives release 1.0's figures.
.PHONY: top-analysis top-clock-wire top-tree-latency doc-figures
ANALYSIS_DIR := $(BUILD)/analysis
GATE_BASELINE_POWER ?=
GATE_DUTY_LOG ?=
TOP_SIGNOFF_DIR := $(SIGNOFF_OUT)/sabine_corr
# The clock wire by layer reads the sign-off run's database; CLOCK_WIRE_DEF reads a routed DEF
# instead, such as the flow's $(TOP_FINAL_DEF) for a trial that sign-off has not seen.
CLOCK_WIRE_DEF ?=
CLOCK_WIRE_SOURCE = $(if $(CLOCK_WIRE_DEF),--def $(CLOCK_WIRE_DEF) $(addprefix --lef ,$(TOP_LEFS)),--odb $(TOP_SIGNOFF_DIR)/layout/final.odb)
ANALYSIS_LIBS_SLOW := $(QUAD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_TT_1p8V_25C.lib \
  $(filter %_ss_100C_1v60.lib,$(QUAD_VIEW_LIBS))
ANALYSIS_LIBS_TYPICAL := $(QUAD_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_TT_1p8V_25C.lib \
  $(filter %_tt_025C_1v80.lib,$(QUAD_VIEW_LIBS))

# The figures of the own checks and of the hand-off views in doc/checks.rst and
# doc/integration.rst, written from the records in build/checks after a record or release run.
# FIGURE_RUNS names the sign-off runs for the text.
FIGURE_RUNS ?= the last sign-off runs
doc-figures:
	python3 scripts/release_figures.py --records $(CHECKS_DIR) --runs '$(FIGURE_RUNS)' \
	  --checks doc/checks.rst --integration doc/integration.rst

# The tree stage's latency of a layout before routing, with the wires estimated from the placement
# (release 1.3 trials of the tree). It reads the layout tool's own database, so that tool runs it.
top-tree-latency:
	mkdir -p $(ANALYSIS_DIR)/latency
	set -o pipefail; LATENCY_LIBERTY="$(ANALYSIS_LIBS_SLOW)" LATENCY_ODB=$(TOP_DIR)/results/4_1_cts.odb \
	  LATENCY_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl LATENCY_SDC=$(ROOT)/$(TOP_SDC_FUNC) \
	  LATENCY_OUTPUT=$(ANALYSIS_DIR)/latency/sabine_corr_tree.txt LATENCY_QUAD=corr_quad LATENCY_SRAM=$(TOP_SRAM) \
	  $(QUAD_PNR_TOOL) -no_init -exit scripts/clock_latency.tcl 2>&1 | tee $(ANALYSIS_DIR)/latency/sabine_corr_tree.log
	cat $(ANALYSIS_DIR)/latency/sabine_corr_tree.txt

top-clock-wire:
	python3 scripts/clock_wire.py $(CLOCK_WIRE_SOURCE) --output $(ANALYSIS_DIR)/clock_wire/sabine_corr.rst

top-analysis: top-clock-wire
	python3 scripts/repeater_breakdown.py --odb $(TOP_SIGNOFF_DIR)/layout/final.odb --synth $(TOP_NETLIST) \
	  --power $(TOP_SIGNOFF_DIR)/power/instances.tsv --report $(TOP_SIGNOFF_DIR)/report.json \
	  $(if $(GATE_BASELINE_POWER)$(GATE_DUTY_LOG),--baseline-power "$(GATE_BASELINE_POWER)" --duty "$(GATE_DUTY_LOG)") \
	  --output $(ANALYSIS_DIR)/repeaters/sabine_corr.rst
	mkdir -p $(ANALYSIS_DIR)/latency
	set -o pipefail; LATENCY_LIBERTY="$(ANALYSIS_LIBS_SLOW)" LATENCY_ODB=$(TOP_SIGNOFF_DIR)/layout/final.odb \
	  LATENCY_SPEF=$(TOP_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef LATENCY_SDC=$(ROOT)/$(TOP_SDC_FUNC) \
	  LATENCY_OUTPUT=$(ANALYSIS_DIR)/latency/sabine_corr_ss.txt LATENCY_QUAD=corr_quad LATENCY_SRAM=$(TOP_SRAM) \
	  openroad -no_init -exit scripts/clock_latency.tcl 2>&1 | tee $(ANALYSIS_DIR)/latency/sabine_corr_ss.log
	cat $(ANALYSIS_DIR)/latency/sabine_corr_ss.txt
	set -o pipefail; GATE_SLEW_LIBERTY="$(ANALYSIS_LIBS_TYPICAL)" GATE_SLEW_ODB=$(TOP_SIGNOFF_DIR)/layout/final.odb \
	  GATE_SLEW_SPEF=$(TOP_SIGNOFF_DIR)/parasitics/tt_025C_1v80.spef GATE_SLEW_SDC=$(ROOT)/$(TOP_SDC_FUNC) \
	  GATE_SLEW_OUTPUT=$(ANALYSIS_DIR)/latency/gate_slew_tt.txt GATE_SLEW_LIMIT=0.150 \
	  openroad -no_init -exit scripts/gate_slew.tcl 2>&1 | tee $(ANALYSIS_DIR)/latency/gate_slew_tt.log
