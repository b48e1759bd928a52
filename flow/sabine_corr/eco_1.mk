# ECO 1: HOLD_THRESHOLD, a functional change on the frozen top's routed database
# The frozen sources stay as they are. The patches in eco/ are applied to a copy in the build
# folder, which is synthesized as the top is, and the layout stage copies the new and changed
# logic into the frozen top's final database.
ECO_NAME := sabine_corr_eco1
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/eco_1_rtl.patch eco/eco_1_model.patch eco/eco_1_tests.patch eco/eco_1_tb.patch
ECO_COPIED := rtl model tb tests design.json
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_NETLIST := $(ECO_DIR)/synth/sabine_corr.v
ECO_RESULTS := $(ECO_DIR)/results
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_FINAL_GDS := $(ECO_RESULTS)/6_final.gds
ECO_FINAL_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_STAMPS := $(ECO_DIR)/stamps
# Register names that the change may touch, from the plan's Hold threshold section; the patch
# script fails on any other.
ECO_REGISTERS := u_registers\.hold_threshold u_registers\.reg_rdata u_tracker\.queue_hold_detected \
  u_tracker\.head_hold_found u_tracker\.track_move u_tracker\.release_entry

# The frozen flow's clock routing layers
ECO_CLOCK_LAYERS := $(shell sed -n 's/^export MIN_CLK_ROUTING_LAYER = //p' flow/sabine_corr/config.mk)-met5

# STAGE KEYS
ECO_SOURCES_KEY := $(call quad_key,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),eco sources)
# Synthesis reads only the RTL, so only the RTL patch and the frozen RTL key it.
ECO_SYNTH_KEY := $(call quad_key,eco/eco_1_rtl.patch $(TOP_RTL) tools/synth.tcl $(TOP_SDC_FUNC),$(TOP_SYNTH_KEY))
ECO_PATCH_KEY := $(call quad_key,flow/sabine_corr/eco_patch.py scripts/netlist.py,$(ECO_SYNTH_KEY) $(TOP_FINAL_KEY) $(ECO_REGISTERS))
ECO_LAYOUT_KEY := $(call quad_key,flow/sabine_corr/eco_1.tcl flow/sabine_corr/extract.tcl flow/sabine_corr/padding.tcl flow/sabine_corr/budgets.tcl flow/sabine_corr/pre_global_route.tcl flow/sabine_corr/config.mk,$(ECO_PATCH_KEY) $(shell $(QUAD_EXTRACT_TOOL) -version))
ECO_FINAL_KEY := $(call quad_key,flow/sabine_corr/final_reports.tcl,$(ECO_LAYOUT_KEY))

ECO_ORFS = $(subst $(TOP_DIR)/results,$(ECO_RESULTS),$(subst $(TOP_DIR)/logs,$(ECO_DIR)/logs,$(subst \
  $(TOP_DIR)/reports,$(ECO_DIR)/reports,$(subst $(TOP_DIR)/objects,$(ECO_DIR)/objects,$(subst \
  cd $(TOP_DIR),cd $(ECO_DIR),$(TOP_ORFS))))))

.PHONY: eco-sources eco-synth eco-patch eco-layout eco-final eco-model-test eco-bench

eco-sources: $(ECO_STAMPS)/sources-$(ECO_SOURCES_KEY)
eco-synth: $(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY)
eco-patch: $(ECO_STAMPS)/patch-$(ECO_PATCH_KEY)
eco-layout: $(ECO_STAMPS)/layout-$(ECO_LAYOUT_KEY)
eco-final: $(ECO_STAMPS)/final-$(ECO_FINAL_KEY)

# SOURCES
# A patch that does not apply exactly, without fuzz, stops the build.
$(ECO_STAMPS)/sources-$(ECO_SOURCES_KEY):
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) $(ECO_STAMPS)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -F0 -N --no-backup-if-mismatch -r - < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	rm -f $(ECO_STAMPS)/sources-* && touch $@

# The patched model's tests compare it with the frozen model at the registers' reset values.
eco-model-test: eco-sources
	cd $(ECO_SRC) && FROZEN_MODEL=$(ROOT)/model/sabine_corr.py python3 -m pytest -q -p no:cacheprovider model

# SYNTHESIS
# As the top's, with the partitions' routed views and the SRAMs' run-time view.
$(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY): | $(ECO_STAMPS)/sources-$(ECO_SOURCES_KEY) $(TOP_STAMPS)/views-$(TOP_VIEWS_KEY) $(TOP_QUAD_HANDOFF)
	rm -rf $(ECO_DIR)/synth && mkdir -p $(ECO_DIR)/synth
	set -o pipefail; SYNTH_MACRO_LIBS="$(TOP_VIEWS)/$(TOP_SRAM).lib $(filter %_ss_100C_1v60.lib,$(QUAD_VIEW_LIBS))" \
	  $(QUAD_SYNTH_TOOL) tools/synth.tcl sabine_corr $(ECO_DIR)/synth $(THREADS) \
	  $(TOP_SDC_FUNC) $(ECO_TOP_RTL) 2>&1 | tee $(ECO_DIR)/synth/synth.log
	rm -f $(ECO_STAMPS)/synth-* && touch $@

# LOGIC PATCH
# The new registers and the changed registers' new logic as database edits, against the frozen
# top's final netlist and placement.
$(ECO_STAMPS)/patch-$(ECO_PATCH_KEY): | $(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY) $(TOP_STAMPS)/final-$(TOP_FINAL_KEY)
	mkdir -p $(ECO_DIR)/patch
	python3 flow/sabine_corr/eco_patch.py --patched-synth $(ECO_NETLIST) \
	  --liberty $(QUAD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib --routed $(TOP_FINAL_NETLIST) --def $(TOP_FINAL_DEF) $(addprefix --lef ,$(TOP_LEFS)) \
	  $(addprefix --expect ,$(ECO_REGISTERS)) --work $(ECO_DIR)/patch \
	  --frozen-table $(ECO_DIR)/patch/frozen.toml --start build/sabine_corr/results/6_final.def --output $(ECO_DIR)/patch/edits.tcl --report $(ECO_DIR)/patch/patch.txt
	rm -f $(ECO_STAMPS)/patch-* && touch $@

# LAYOUT
# The frozen final layout extracted as sign-off extracts it, then the patch, placement with
# every start cell locked, incremental routing and repair of the new paths.
$(ECO_STAMPS)/layout-$(ECO_LAYOUT_KEY): | $(ECO_STAMPS)/patch-$(ECO_PATCH_KEY)
	rm -rf $(ECO_RESULTS) $(ECO_DIR)/logs $(ECO_DIR)/reports $(ECO_DIR)/objects
	mkdir -p $(ECO_RESULTS) $(ECO_DIR)/logs $(ECO_DIR)/reports
	set -o pipefail; for corner in slow:max fast:min; do \
	  TOP_EXTRACT_LEFS="$(TOP_LEFS)" TOP_EXTRACT_DEF=$(TOP_FINAL_DEF) \
	  TOP_EXTRACT_RULES=$(QUAD_RCX_DIR)/rules.openrcx.sky130A.$${corner#*:}.calibre \
	  TOP_EXTRACT_SPEF=$(ECO_RESULTS)/eco1_start_$${corner%:*}.spef \
	  $(QUAD_EXTRACT_TOOL) -exit -no_init -threads $(THREADS) $(TOP_FLOW)/extract.tcl \
	  2>&1 | tee $(ECO_DIR)/logs/eco1_extract_$${corner%:*}.log || exit 1; \
	done
	set -o pipefail; cd $(ECO_DIR) && RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_DIR)/reports \
	  ECO_START_DB=$(TOP_DIR)/results/6_final.odb ECO_EDITS=$(ECO_DIR)/patch/edits.tcl \
	  ECO_CLOCK_LAYERS=$(ECO_CLOCK_LAYERS) \
	  ECO_SPEF_SLOW=$(ECO_RESULTS)/eco1_start_slow.spef ECO_SPEF_FAST=$(ECO_RESULTS)/eco1_start_fast.spef \
	  TOP_SDC_FILE=$(ROOT)/$(TOP_SDC_FUNC) TOP_LIBS_SLOW="$(TOP_LIBS_SLOW)" TOP_LIBS_FAST="$(TOP_LIBS_FAST)" \
	  QUAD_SDC_FILE=$(ROOT)/$(QUAD_SDC_FUNC) BUDGET_MARGIN=$(TOP_BUDGET_MARGIN) BUDGET_PASS_PORTS="$(TOP_BUDGET_PASS)" \
	  TOP_RCX_DIR=$(QUAD_RCX_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd QUAD_MASTER=corr_quad \
	  FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
	  $(QUAD_PNR_TOOL) -exit -no_init -threads $(THREADS) $(TOP_FLOW)/eco_1.tcl 2>&1 | tee $(ECO_DIR)/logs/eco1.log
	$(call top_route_on_grid,$(ECO_DIR)/logs/eco1.log)
	rm -f $(ECO_STAMPS)/layout-* && touch $@

# FINAL
# As the frozen top's final stage, in the ECO's own folders.
$(ECO_STAMPS)/final-$(ECO_FINAL_KEY): | $(ECO_STAMPS)/layout-$(ECO_LAYOUT_KEY)
	cp $(ECO_RESULTS)/5_eco.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_DIR)/results/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(TOP_DIR)/results/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	rm -f $(ECO_STAMPS)/final-* && touch $@

# BAD INPUTS
# The patch script must stop when the change reaches a register that the plan does not name
# (here reg_rdata left off the list), and the sources step when a patch does not apply exactly
# (here the RTL patch with one context line changed).
ECO_CASES := $(ECO_DIR)/cases
.PHONY: eco-cases
eco-cases: | $(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY) $(TOP_STAMPS)/final-$(TOP_FINAL_KEY)
	rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)/src
	! python3 flow/sabine_corr/eco_patch.py --patched-synth $(ECO_NETLIST) \
	  --liberty $(QUAD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib --routed $(TOP_FINAL_NETLIST) --def $(TOP_FINAL_DEF) \
	  $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --expect ,$(filter-out u_registers\.reg_rdata,$(ECO_REGISTERS))) \
	  --work $(ECO_CASES) --output $(ECO_CASES)/edits.tcl --report $(ECO_CASES)/patch.txt > $(ECO_CASES)/patch.log 2>&1
	grep 'outside the expected change compute a new function: u_registers.reg_rdata' $(ECO_CASES)/patch.log
	cp -r rtl $(ECO_CASES)/src/
	sed '0,/^ .*threshold;$$/s//  logic [15:0]     threshold_value;/' eco/eco_1_rtl.patch > $(ECO_CASES)/bad.patch
	! patch -d $(ECO_CASES)/src -p1 -F0 -N --dry-run -s < $(ECO_CASES)/bad.patch
	echo "eco-cases: both bad inputs failed as they should"

# PICTURE
# The ECO's routed top with a red square on each cell that it added; doc/images/sabine_corr_eco1.png
# is this picture reduced to 64 colours.
ECO_FINAL_IMAGE := $(ECO_DIR)/reports/final_eco.png
.PHONY: eco-final-image
eco-final-image: eco-final
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_DEF=$(ECO_FINAL_DEF) LAYOUT_WIDTH=900 \
	  LAYOUT_ADDED=$(ECO_DIR)/reports/eco1_changes.txt LAYOUT_MARKS=$(ECO_DIR)/reports/final_eco_marks.mvg \
	  LAYOUT_IMAGE=$(ECO_DIR)/reports/final_plain.png openroad -no_init -exit flow/sabine_corr/eco_image.tcl
	convert $(ECO_DIR)/reports/final_plain.png -draw "$$(cat $(ECO_DIR)/reports/final_eco_marks.mvg)" $(ECO_FINAL_IMAGE)
	convert $(ECO_FINAL_IMAGE) -colors 64 -strip doc/images/sabine_corr_eco1.png
