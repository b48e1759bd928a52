# SETTINGS
TOP_DIR := $(BUILD)/sabine_corr
TOP_FLOW := $(ROOT)/flow/sabine_corr
TOP_RTL := rtl/corr_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/sram_bank.sv \
  $(sort $(wildcard rtl/top_*.sv)) rtl/sabine_corr.sv
TOP_SDC_FUNC := constraints/sabine_corr.func.sdc
TOP_SDC_SHIFT := constraints/sabine_corr.shift.sdc
TOP_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
TOP_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TOP_VIEWS := $(TOP_DIR)/views
TOP_LEFS := $(QUAD_LEFS) $(TOP_VIEWS)/$(TOP_SRAM).lef $(QUAD_VIEW_LEF)
TOP_LIBS_SLOW := $(QUAD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(TOP_VIEWS)/$(TOP_SRAM).lib \
  $(filter %_ss_100C_1v60.lib,$(QUAD_VIEW_LIBS))
TOP_LIBS_FAST := $(QUAD_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(TOP_VIEWS)/$(TOP_SRAM).lib \
  $(filter %_ff_n40C_1v95.lib,$(QUAD_VIEW_LIBS))

# The partition comes in as its routed views and GDS. Emptied, make takes those already built
# and does not look at the partition's own stages.
TOP_QUAD_HANDOFF ?= quad-views

# Outputs that sign-off and the later stages read
TOP_NETLIST := $(TOP_DIR)/synth/sabine_corr.v
TOP_FLOORPLAN_DEF := $(TOP_DIR)/results/2_floorplan.def
TOP_PLACED_DEF := $(TOP_DIR)/results/3_place.def
TOP_PLACED_NETLIST := $(TOP_DIR)/results/3_place.v
TOP_EARLY_DEF := $(TOP_DIR)/early.def
TOP_POWER_SOURCES := $(TOP_DIR)/power_sources.toml
TOP_IMAGE := $(TOP_DIR)/reports/placed.png
TOP_GRT_REPORT := $(TOP_DIR)/reports/5_1_grt_congestion.rpt
TOP_CONGESTION_IMAGE := $(TOP_DIR)/reports/congestion.png
TOP_FINAL_DEF := $(TOP_DIR)/results/6_final.def
TOP_FINAL_GDS := $(TOP_DIR)/results/6_final.gds
TOP_FINAL_NETLIST := $(TOP_DIR)/results/6_final.v
TOP_FINAL_IMAGE := $(TOP_DIR)/reports/final.png

# STAGE KEYS
TOP_VIEWS_KEY := $(call quad_key,flow/sabine_corr/views.py,$(TOP_SRAM))
TOP_SYNTH_KEY := $(call quad_key,$(TOP_RTL) $(TOP_SDC_FUNC) tools/synth.tcl,$(QUAD_VIEWS_KEY) $(TOP_VIEWS_KEY) $(shell $(QUAD_SYNTH_TOOL) --version))
TOP_FLOORPLAN_KEY := $(call quad_key,flow/sabine_corr/config.mk flow/sabine_corr/floorplan.tcl flow/sabine_corr/pins.tcl flow/sabine_corr/tapcell.tcl flow/sabine_corr/pdn.tcl flow/sabine_corr/post_floorplan.tcl flow/sabine_corr/regions.tcl flow/corr_quad/scan_swap.tcl,$(TOP_SYNTH_KEY) $(shell $(QUAD_PNR_TOOL) -version))
TOP_PLACE_KEY := $(call quad_key,flow/sabine_corr/pre_global_place.tcl flow/sabine_corr/post_global_place.tcl $(TOP_LAYER_TCL) $(TOP_PLACE_TCL) flow/corr_quad/scan_stitch.tcl flow/sabine_corr/padding.tcl flow/sabine_corr/post_detail_place.tcl $(TOP_TOOL_TCL),$(TOP_FLOORPLAN_KEY))
TOP_CTS_KEY := $(call quad_key,flow/sabine_corr/pre_cts.tcl flow/sabine_corr/post_cts.tcl flow/sabine_corr/budgets.tcl $(TOP_SDC_FUNC),$(TOP_PLACE_KEY) $(TOP_CTS_ARGS))
TOP_GRT_KEY := $(call quad_key,flow/sabine_corr/pre_global_route.tcl flow/sabine_corr/post_global_route.tcl,$(TOP_CTS_KEY) $(TOP_GRT_ARGS))
TOP_ROUTE_KEY := $(call quad_key,flow/sabine_corr/config.mk,$(TOP_GRT_KEY))
TOP_ECO_KEY := $(call quad_key,flow/sabine_corr/extract.tcl flow/sabine_corr/eco.tcl flow/sabine_corr/budgets.tcl,$(TOP_ROUTE_KEY) $(shell $(QUAD_EXTRACT_TOOL) -version))
TOP_TAPS_KEY := $(call quad_key,flow/sabine_corr/taps.tcl,$(TOP_ECO_KEY))
TOP_FINAL_KEY := $(call quad_key,flow/sabine_corr/final_reports.tcl flow/sabine_corr/block_gds.py,$(TOP_TAPS_KEY))
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_BUDGET_MARGIN := $(shell sed -n 's/^export BUDGET_MARGIN = //p' flow/sabine_corr/config.mk)
TOP_BUDGET_PASS := $(shell sed -n 's/^export BUDGET_PASS_PORTS = //p' flow/sabine_corr/config.mk)

TOP_ORFS = cd $(TOP_DIR) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_FLOW)/config.mk TOP_BUILD=$(TOP_DIR) \
  QUAD_LEF=$(QUAD_VIEW_LEF) QUAD_LIB_SLOW=$(filter %_ss_100C_1v60.lib,$(QUAD_VIEW_LIBS)) \
  QUAD_LIB_TYPICAL=$(filter %_tt_025C_1v80.lib,$(QUAD_VIEW_LIBS)) QUAD_LIB_FAST=$(filter %_ff_n40C_1v95.lib,$(QUAD_VIEW_LIBS)) \
  TECH_LEF=$(TOP_VIEWS)/sky130_fd_sc_hd.tlef OPENROAD_EXE=$(QUAD_PNR_TOOL) NUM_CORES=$(THREADS) TOP_TOOL_TCL=$(TOP_TOOL_TCL) TOP_LAYER_TCL=$(TOP_LAYER_TCL) TOP_PLACE_TCL=$(TOP_PLACE_TCL) \
  RESULTS_DIR=$(TOP_DIR)/results LOG_DIR=$(TOP_DIR)/logs \
  REPORTS_DIR=$(TOP_DIR)/reports OBJECTS_DIR=$(TOP_DIR)/objects

# Layouts leave the router's own database as DEF, which sign-off and the picture read.
TOP_DEF = LAYOUT_DB=$(1) LAYOUT_DEF=$(2) $(QUAD_PNR_TOOL) -exit $(TOP_FLOW)/write_def.tcl

.PHONY: top-views top-synth top-floorplan top-place top-early top-image top-grt
.PHONY: top-cts top-global-route top-route top-eco top-final top-final-image

top-views: $(TOP_STAMPS)/views-$(TOP_VIEWS_KEY)
top-synth: $(TOP_STAMPS)/synth-$(TOP_SYNTH_KEY)
top-floorplan: $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_KEY)
top-place: $(TOP_STAMPS)/place-$(TOP_PLACE_KEY)
top-cts: $(TOP_STAMPS)/cts-$(TOP_CTS_KEY)
top-global-route: $(TOP_STAMPS)/grt-$(TOP_GRT_KEY)
top-route: $(TOP_STAMPS)/route-$(TOP_ROUTE_KEY)
top-eco: $(TOP_STAMPS)/eco-$(TOP_ECO_KEY)
top-final: $(TOP_STAMPS)/final-$(TOP_FINAL_KEY)

# RUN-TIME VIEWS
$(TOP_STAMPS)/views-$(TOP_VIEWS_KEY):
	mkdir -p $(TOP_STAMPS)
	python3 flow/sabine_corr/views.py $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_TT_1p8V_25C.lib \
	  $(TOP_SRAM_DIR)/lef/$(TOP_SRAM).lef $(TOP_VIEWS) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
	rm -f $(TOP_STAMPS)/views-* && touch $@

# SYNTHESIS
# The partitions enter as their routed views and the SRAMs as their run-time view.
$(TOP_STAMPS)/synth-$(TOP_SYNTH_KEY): | $(TOP_STAMPS)/views-$(TOP_VIEWS_KEY) $(TOP_QUAD_HANDOFF)
	rm -rf $(TOP_DIR)/synth && mkdir -p $(TOP_DIR)/synth
	set -o pipefail; SYNTH_MACRO_LIBS="$(TOP_VIEWS)/$(TOP_SRAM).lib $(filter %_ss_100C_1v60.lib,$(QUAD_VIEW_LIBS))" \
	  $(QUAD_SYNTH_TOOL) tools/synth.tcl sabine_corr $(TOP_DIR)/synth $(THREADS) \
	  $(TOP_SDC_FUNC) $(TOP_RTL) 2>&1 | tee $(TOP_DIR)/synth/synth.log
	rm -f $(TOP_STAMPS)/synth-* && touch $@

# FLOORPLAN
$(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_KEY): | $(TOP_STAMPS)/synth-$(TOP_SYNTH_KEY)
	rm -rf $(TOP_DIR)/results $(TOP_DIR)/logs $(TOP_DIR)/reports $(TOP_DIR)/objects
	mkdir -p $(TOP_DIR)/results
	cp $(TOP_NETLIST) $(TOP_DIR)/results/1_2_yosys.v
	cp $(TOP_SDC_FUNC) $(TOP_DIR)/results/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	$(call TOP_DEF,$(TOP_DIR)/results/2_floorplan.odb,$(TOP_FLOORPLAN_DEF))
	openroad -python -exit $(TOP_FLOW)/feed_points.py $(TOP_FLOORPLAN_DEF) $(TOP_POWER_SOURCES) $(TOP_LEFS)
	rm -f $(TOP_STAMPS)/floorplan-* && touch $@

# PLACEMENT
$(TOP_STAMPS)/place-$(TOP_PLACE_KEY): | $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_KEY)
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	! grep -H 'STA-0[0-9]*.*\(no \(ports\|pins\|cells\|nets\|clocks\) matched\|not found\)' \
	  $(TOP_DIR)/logs/2_1_floorplan.log $(TOP_DIR)/logs/3_3_place_gp.log
	$(call TOP_DEF,$(TOP_DIR)/results/3_place.odb,$(TOP_PLACED_DEF))
	rm -f $(TOP_STAMPS)/place-* && touch $@

top-early: top-place
	cp $(TOP_PLACED_DEF) $(TOP_EARLY_DEF)

top-image: top-place
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_DEF=$(TOP_PLACED_DEF) \
	  LAYOUT_IMAGE=$(TOP_IMAGE) openroad -no_init -exit $(TOP_FLOW)/image.tcl

# GLOBAL ROUTE CHECK
# The placed top is routed globally with the route stage's layer settings, for its overflow by
# layer and region and a map of it.
top-grt: top-place
	set -o pipefail; cd $(TOP_DIR) && ROUTE_CHECK_DB=$(TOP_DIR)/results/3_place.odb \
	  ROUTE_CHECK_SDC=$(TOP_DIR)/results/3_place.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  ROUTE_CHECK_LIBS="$(TOP_LIBS_SLOW)" \
	  ROUTE_CHECK_REPORT=$(TOP_GRT_REPORT) ROUTE_CHECK_ARGS="$(TOP_GRT_ARGS)" $(QUAD_PNR_TOOL) -exit -threads $(THREADS) $(TOP_FLOW)/route_check.tcl \
	  2>&1 | tee $(TOP_DIR)/logs/5_1_grt_check.log
	python3 $(TOP_FLOW)/congestion_map.py $(TOP_GRT_REPORT) $(TOP_PLACED_DEF) $(TOP_CONGESTION_IMAGE) $(TOP_LEFS) \
	  | tee $(TOP_DIR)/reports/5_1_grt_overflow.txt

# CLOCK TREE
# The SRAM clock pins join the register tree through buffers of their own, and the SDC is read
# again on the built tree before repair (pre_cts.tcl, post_cts.tcl).
$(TOP_STAMPS)/cts-$(TOP_CTS_KEY): | $(TOP_STAMPS)/place-$(TOP_PLACE_KEY)
	$(TOP_ORFS) CTS_ARGS="$(TOP_CTS_ARGS)" do-4_1_cts do-4_cts
	rm -f $(TOP_STAMPS)/cts-* && touch $@

# ROUTING
# Global route stops where a gcell edge is short of real tracks.
$(TOP_STAMPS)/grt-$(TOP_GRT_KEY): | $(TOP_STAMPS)/cts-$(TOP_CTS_KEY)
	$(TOP_ORFS) GLOBAL_ROUTE_ARGS="$(TOP_GRT_ARGS)" do-5_1_grt
	$(call top_route_short,$(TOP_DIR)/logs/5_1_grt.log)
	rm -f $(TOP_STAMPS)/grt-* && touch $@

$(TOP_STAMPS)/route-$(TOP_ROUTE_KEY): | $(TOP_STAMPS)/grt-$(TOP_GRT_KEY)
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	rm -f $(TOP_STAMPS)/route-* && touch $@

# ECO
# Repairs on the routed database with extracted parasitics, then the changed nets are routed again.
# OpenROAD extracts the routed DEF first, for each corner, as sign-off does.
$(TOP_STAMPS)/eco-$(TOP_ECO_KEY): | $(TOP_STAMPS)/route-$(TOP_ROUTE_KEY)
	$(call TOP_DEF,$(TOP_DIR)/results/5_route.odb,$(TOP_DIR)/results/5_route.def)
	set -o pipefail; for corner in slow:max fast:min; do \
	  TOP_EXTRACT_LEFS="$(TOP_LEFS)" TOP_EXTRACT_DEF=$(TOP_DIR)/results/5_route.def \
	  TOP_EXTRACT_RULES=$(QUAD_RCX_DIR)/rules.openrcx.sky130A.$${corner#*:}.calibre \
	  TOP_EXTRACT_SPEF=$(TOP_DIR)/results/5_4_eco_before_$${corner%:*}.spef \
	  $(QUAD_EXTRACT_TOOL) -exit -no_init -threads $(THREADS) $(TOP_FLOW)/extract.tcl \
	  2>&1 | tee $(TOP_DIR)/logs/5_4_extract_$${corner%:*}.log || exit 1; \
	done
	set -o pipefail; cd $(TOP_DIR) && RESULTS_DIR=$(TOP_DIR)/results REPORTS_DIR=$(TOP_DIR)/reports \
	  TOP_SDC_FILE=$(ROOT)/$(TOP_SDC_FUNC) TOP_LIBS_SLOW="$(TOP_LIBS_SLOW)" TOP_LIBS_FAST="$(TOP_LIBS_FAST)" \
	  QUAD_SDC_FILE=$(ROOT)/$(QUAD_SDC_FUNC) BUDGET_MARGIN=$(TOP_BUDGET_MARGIN) BUDGET_PASS_PORTS="$(TOP_BUDGET_PASS)" \
	  TOP_RCX_DIR=$(QUAD_RCX_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd QUAD_MASTER=corr_quad \
	  FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
	  $(QUAD_PNR_TOOL) -exit -no_init -threads $(THREADS) $(TOP_FLOW)/eco.tcl 2>&1 | tee $(TOP_DIR)/logs/5_4_eco.log
	$(call top_route_on_grid,$(TOP_DIR)/logs/5_4_eco.log)
	rm -f $(TOP_STAMPS)/eco-* && touch $@

# FINAL
# The ECO's database stands in for the stock fill stage, which only copies it without USE_FILL.
# The stream takes the partition's GDS with its pin shapes drawn on the metal, and the SRAMs'.
# TAPS
# Taps in place of filler at the channel ends, where the removed channel rows took the taps of
# the rows beside them (taps.tcl).
$(TOP_STAMPS)/taps-$(TOP_TAPS_KEY): | $(TOP_STAMPS)/eco-$(TOP_ECO_KEY)
	set -o pipefail; cd $(TOP_DIR) && RESULTS_DIR=$(TOP_DIR)/results REPORTS_DIR=$(TOP_DIR)/reports QUAD_MASTER=corr_quad \
	  FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
	  $(QUAD_PNR_TOOL) -exit -no_init -threads $(THREADS) $(TOP_FLOW)/taps.tcl 2>&1 | tee $(TOP_DIR)/logs/5_5_taps.log
	rm -f $(TOP_STAMPS)/taps-* && touch $@

$(TOP_STAMPS)/final-$(TOP_FINAL_KEY): | $(TOP_STAMPS)/taps-$(TOP_TAPS_KEY)
	cp $(TOP_DIR)/results/5_taps.odb $(TOP_DIR)/results/6_1_fill.odb
	cp $(TOP_DIR)/results/5_route.sdc $(TOP_DIR)/results/6_1_fill.sdc
	python3 $(TOP_FLOW)/block_gds.py $(QUAD_GDS) $(TOP_VIEWS)/corr_quad.gds
	$(TOP_ORFS) do-6_final.sdc do-6_report do-gds
	rm -f $(TOP_STAMPS)/final-* && touch $@

# The routed picture is kept small, since the README and the floorplan notes carry it.
top-final-image: top-final
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_DEF=$(TOP_FINAL_DEF) LAYOUT_WIDTH=900 \
	  LAYOUT_IMAGE=$(TOP_FINAL_IMAGE) openroad -no_init -exit $(TOP_FLOW)/image.tcl
