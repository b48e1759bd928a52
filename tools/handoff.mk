# HAND-OFF VIEWS
# The block's views for chip integration, rebuilt from the routed databases of both levels.
# OpenROAD extracts each corner as sign-off does; laypnr writes the timing views and the abstract
# from those parasitics, one corner a session.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LEFS := $(QUAD_LEFS) $(TOP_VIEWS)/$(TOP_SRAM).lef $(QUAD_VIEW_LEF)

handoff_rules = $(QUAD_RCX_DIR)/rules.openrcx.sky130A.$(if $(filter ss_%,$(1)),max,$(if $(filter ff_%,$(1)),min,nom)).calibre

.PHONY: handoff

handoff: top-final quad-views
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/logs
	set -o pipefail; $(foreach corner,$(HANDOFF_CORNERS), \
	  HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(TOP_FINAL_DEF) HANDOFF_RULES=$(call handoff_rules,$(corner)) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/sabine_corr_$(corner).spef \
	  $(QUAD_EXTRACT_TOOL) -exit -no_init -threads $(THREADS) flow/sabine_corr/handoff_extract.tcl \
	  2>&1 | tee $(HANDOFF_DIR)/logs/extract_$(corner).log && \
	  HANDOFF_CORNER=$(corner) HANDOFF_DB=$(TOP_DIR)/results/6_final.odb HANDOFF_SDC=$(ROOT)/$(TOP_SDC_FUNC) \
	  HANDOFF_LIBS="$(QUAD_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib $(TOP_VIEWS)/$(TOP_SRAM).lib $(QUAD_DIR)/views/corr_quad_$(corner).lib" \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/sabine_corr_$(corner).spef HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_LEF=$(if $(filter ss_%,$(corner)),1,0) \
	  $(QUAD_PNR_TOOL) -exit -no_init -threads $(THREADS) flow/sabine_corr/handoff_views.tcl \
	  2>&1 | tee $(HANDOFF_DIR)/logs/views_$(corner).log && ) true
	cp $(TOP_FINAL_GDS) $(HANDOFF_DIR)/sabine_corr.gds
	cp $(TOP_FINAL_NETLIST) $(HANDOFF_DIR)/sabine_corr.v
	cp $(QUAD_FINAL_NETLIST) $(HANDOFF_DIR)/corr_quad.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(QUAD_DIR)/views/corr_quad_$(corner).spef $(HANDOFF_DIR)/corr_quad_$(corner).spef && ) true
	cp $(TOP_SDC_FUNC) $(HANDOFF_DIR)/sabine_corr.func.sdc
	cp $(TOP_SDC_SHIFT) $(HANDOFF_DIR)/sabine_corr.shift.sdc
	cp signoff/corr_quad.toml $(HANDOFF_DIR)/corr_quad_budgets.toml
	python3 scripts/pin_order.py $(TOP_FINAL_DEF) --output $(HANDOFF_DIR)/pin_order.txt
	ls -l $(HANDOFF_DIR)
