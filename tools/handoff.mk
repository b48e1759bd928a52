# HAND-OFF VIEWS
# The block's views for chip integration, rebuilt from the routed databases of ECO 1's top and of
# the partition. make handoff-frozen builds the same views of the frozen top, those of release 1.3.
# OpenROAD extracts each corner as sign-off does; laypnr writes the timing views of both modes and
# the abstract from those parasitics, one view a session.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_FROZEN_DIR := $(BUILD)/handoff-frozen
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LEFS := $(QUAD_LEFS) $(TOP_VIEWS)/$(TOP_SRAM).lef $(QUAD_VIEW_LEF)
# Written by the top's floorplan when it places the pins, which the ECO keeps
TOP_PIN_ORDER := $(TOP_DIR)/results/pin_order.txt

handoff_rules = $(QUAD_RCX_DIR)/rules.openrcx.sky130A.$(if $(filter ss_%,$(1)),max,$(if $(filter ff_%,$(1)),min,nom)).calibre

# One timing view. Arguments: corner, view name, SDC, 1 to write the LEF as well, results folder,
# hand-off folder.
handoff_view = HANDOFF_VIEW=$(2) HANDOFF_DB=$(5)/6_final.odb HANDOFF_SDC=$(ROOT)/$(3) \
  HANDOFF_LIBS="$(QUAD_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(TOP_VIEWS)/$(TOP_SRAM).lib \
  $(QUAD_DIR)/views/corr_quad_$(1).lib" \
  HANDOFF_SPEF=$(6)/sabine_corr_$(1).spef HANDOFF_DIR=$(6) HANDOFF_LEF=$(4) \
  $(QUAD_PNR_TOOL) -exit -no_init -threads $(THREADS) flow/sabine_corr/handoff_views.tcl \
  2>&1 | tee $(6)/logs/$(2).log

# Each corner is extracted once and gives a view of the functional and of the shift mode.
# Arguments: results folder of the top's final stage, hand-off folder.
define handoff_run
	rm -rf $(2) && mkdir -p $(2)/logs
	set -o pipefail; $(foreach corner,$(HANDOFF_CORNERS), \
	  HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(1)/6_final.def HANDOFF_RULES=$(call handoff_rules,$(corner)) \
	  HANDOFF_SPEF=$(2)/sabine_corr_$(corner).spef \
	  $(QUAD_EXTRACT_TOOL) -exit -no_init -threads $(THREADS) flow/sabine_corr/handoff_extract.tcl \
	  2>&1 | tee $(2)/logs/extract_$(corner).log && \
	  $(call handoff_view,$(corner),sabine_corr_$(corner),$(TOP_SDC_FUNC),$(if $(filter ss_%,$(corner)),1,0),$(1),$(2)) && \
	  $(call handoff_view,$(corner),sabine_corr_shift_$(corner),$(TOP_SDC_SHIFT),0,$(1),$(2)) && ) true
	cp $(1)/6_final.gds $(2)/sabine_corr.gds
	cp $(1)/6_final.v $(2)/sabine_corr.v
	cp $(QUAD_FINAL_NETLIST) $(2)/corr_quad.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(QUAD_DIR)/views/corr_quad_$(corner).spef $(2)/corr_quad_$(corner).spef && ) true
	cp $(TOP_SDC_FUNC) $(2)/sabine_corr.func.sdc
	cp $(TOP_SDC_SHIFT) $(2)/sabine_corr.shift.sdc
	cp signoff/corr_quad.toml $(2)/corr_quad_budgets.toml
	python3 scripts/doc_section.py doc/budgets.rst Budgets --output $(2)/corr_quad_budgets.rst
	cp $(TOP_PIN_ORDER) $(2)/pin_order.txt
	ls -l $(2)
endef

.PHONY: handoff handoff-frozen

handoff: eco-final quad-views
	$(call handoff_run,$(ECO_RESULTS),$(HANDOFF_DIR))

handoff-frozen: top-final quad-views
	$(call handoff_run,$(TOP_DIR)/results,$(HANDOFF_FROZEN_DIR))

# COMMITTED PIN ORDER
# After a change of the pin script this reruns the top's floorplan, and the top's later stages
# are then built again by the next make of them.
.PHONY: pin-order-doc
pin-order-doc: top-floorplan
	cp $(TOP_PIN_ORDER) doc/pin_order.txt

# CONSUMER CHECK
# The hand-off's LEF and Liberty views read into OpenROAD as the SoC reads them, around a black-box
# instance of the block, one view a session, each against its mode's budgets. It reads
# build/handoff and builds nothing, so it runs after make handoff. The ECO's views are judged
# against its own sign-off configuration and recorded apart from the frozen top's, which
# make check-views-frozen checks in build/handoff-frozen.
VIEWS_CHECK_DIR := $(BUILD)/checks
VIEWS_ECO_CHECK_DIR := $(VIEWS_CHECK_DIR)/$(ECO_NAME)
VIEWS_ECO_CONFIG := signoff/sabine_corr_eco1.toml
VIEWS_TIMER := openroad -exit -no_init -threads 2
check_views_run = python3 scripts/check_views.py --views $(1) --block sabine_corr --corners $(2) \
  --view func:sabine_corr --view shift:sabine_corr_shift --config $(6) \
  $(addprefix --lef ,$(QUAD_LEFS)) --liberty '$(QUAD_LIB_DIR)/sky130_fd_sc_hd__{corner}.lib' \
  --timer '$(VIEWS_TIMER)' --work $(3) --output $(4) $(5)

.PHONY: check-views check-views-frozen check-views-cases

check-views:
	rm -rf $(VIEWS_ECO_CHECK_DIR)/views
	$(call check_views_run,$(HANDOFF_DIR),$(HANDOFF_CORNERS),$(VIEWS_ECO_CHECK_DIR)/views,$(VIEWS_ECO_CHECK_DIR)/views.json,,$(VIEWS_ECO_CONFIG))

check-views-frozen:
	rm -rf $(VIEWS_CHECK_DIR)/views
	$(call check_views_run,$(HANDOFF_FROZEN_DIR),$(HANDOFF_CORNERS),$(VIEWS_CHECK_DIR)/views,$(VIEWS_CHECK_DIR)/views.json,,signoff/sabine_corr.toml)

# Bad input, made at run time from the ECO's views and judged with its configuration: the views
# without reg_we in the LEF and without ro_ready in the typical functional view, a typical shift
# view without scan_en and without the setup arc of scan_in[3], and no fast shift view.
check-views-cases:
	rm -rf $(VIEWS_CHECK_DIR)/cases/views && mkdir -p $(VIEWS_CHECK_DIR)/cases/views
	python3 tests/cases/check_views/make_views.py --views $(HANDOFF_DIR) --block sabine_corr \
	  --lef-pin reg_we --drop-pin sabine_corr_tt_025C_1v80:ro_ready \
	  --drop-pin sabine_corr_shift_tt_025C_1v80:scan_en --drop-arc 'sabine_corr_shift_tt_025C_1v80:scan_in[3]:setup_rising' \
	  --copy sabine_corr_ff_n40C_1v95 --output $(VIEWS_CHECK_DIR)/cases/views/in
	$(call check_views_run,$(VIEWS_CHECK_DIR)/cases/views/in,tt_025C_1v80 ff_n40C_1v95,\
	  $(VIEWS_CHECK_DIR)/cases/views/work,$(VIEWS_CHECK_DIR)/cases/views.json,--expect tests/cases/check_views/expected.txt,\
	  $(VIEWS_ECO_CONFIG))
