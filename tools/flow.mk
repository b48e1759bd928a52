# SETTINGS
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

QUAD_SYNTH_TOOL := gatesyn
QUAD_PNR_TOOL := /usr/local/bin/laypnr
# The layout tool's extraction reads about 11% more wire capacitance than sign-off's from the
# same rules, so the views take their parasitics from OpenROAD, as sign-off does.
QUAD_EXTRACT_TOOL := openroad
QUAD_EQUIVALENCE_TOOL := eqcheck

QUAD_DIR := $(BUILD)/corr_quad
QUAD_FLOW := $(ROOT)/flow/corr_quad
QUAD_RTL := rtl/corr_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/quad_*.sv)) rtl/corr_quad.sv
QUAD_SDC_FUNC := constraints/corr_quad.func.sdc
QUAD_SDC_SHIFT := constraints/corr_quad.shift.sdc
QUAD_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
QUAD_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
QUAD_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
QUAD_RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane

# Outputs that other levels and sign-off read
QUAD_NETLIST := $(QUAD_DIR)/synth/corr_quad.v
QUAD_GPL_DEF := $(QUAD_DIR)/results/3_3_place_gp.def
QUAD_GPL_NETLIST := $(QUAD_DIR)/results/3_3_place_gp.v
QUAD_PLACED_DEF := $(QUAD_DIR)/results/3_place.def
QUAD_PLACED_NETLIST := $(QUAD_DIR)/results/3_place.v
QUAD_EARLY_DEF := $(QUAD_DIR)/early.def
QUAD_LEF := $(QUAD_DIR)/abstract/corr_quad.lef
QUAD_LIBS := $(foreach corner,$(QUAD_CORNERS),$(QUAD_DIR)/abstract/corr_quad_$(corner).lib)
QUAD_FINAL_DEF := $(QUAD_DIR)/results/6_final.def
QUAD_FINAL_NETLIST := $(QUAD_DIR)/results/6_final.v
QUAD_GDS := $(QUAD_DIR)/results/6_final.gds
QUAD_VIEW_LEF := $(QUAD_DIR)/views/corr_quad.lef
QUAD_VIEW_LIBS := $(foreach corner,$(QUAD_CORNERS),$(QUAD_DIR)/views/corr_quad_$(corner).lib)

# STAGE KEYS
# A stage reruns when the content of its inputs or the key of the stage before it changes.
# Dates are not compared: stamps are order-only prerequisites and carry the key in their name.
quad_key = $(firstword $(shell cd $(ROOT) && { echo '$(2)'; cat $(1); } | sha256sum))
QUAD_SYNTH_KEY := $(call quad_key,$(QUAD_RTL) $(QUAD_SDC_FUNC) tools/synth.tcl,$(shell $(QUAD_SYNTH_TOOL) --version))
QUAD_FLOORPLAN_KEY := $(call quad_key,flow/corr_quad/config.mk flow/corr_quad/outline.mk flow/corr_quad/outline.py flow/corr_quad/pins.tcl flow/corr_quad/scan_swap.tcl flow/corr_quad/pdn.tcl,$(QUAD_SYNTH_KEY) $(shell $(QUAD_PNR_TOOL) -version))
QUAD_GPL_KEY := $(call quad_key,flow/corr_quad/scan_stitch.tcl flow/corr_quad/post_global_place.tcl,$(QUAD_FLOORPLAN_KEY))
QUAD_PLACE_KEY := $(call quad_key,flow/corr_quad/post_detail_place.tcl,$(QUAD_GPL_KEY))
QUAD_EQCHECK_KEY := $(call quad_key,tools/eqcheck.yaml,$(QUAD_GPL_KEY) $(QUAD_SYNTH_KEY))
QUAD_ABSTRACT_KEY := $(call quad_key,flow/corr_quad/abstract.tcl $(QUAD_SDC_FUNC),$(QUAD_PLACE_KEY))
# The tree builder spends skew on timing unless it is bounded.
QUAD_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 0.15
QUAD_CTS_KEY := $(call quad_key,flow/corr_quad/post_cts.tcl $(QUAD_SDC_FUNC),$(QUAD_PLACE_KEY) $(QUAD_CTS_ARGS))
QUAD_GRT_KEY := $(call quad_key,flow/corr_quad/post_global_route.tcl,$(QUAD_CTS_KEY))
QUAD_ROUTE_KEY := $(call quad_key,flow/corr_quad/config.mk,$(QUAD_GRT_KEY))
QUAD_ECO_KEY := $(call quad_key,flow/corr_quad/eco.tcl,$(QUAD_ROUTE_KEY))
QUAD_FINAL_KEY := $(call quad_key,flow/corr_quad/final_reports.tcl flow/corr_quad/gds_pins.py,$(QUAD_ECO_KEY))
QUAD_VIEWS_KEY := $(call quad_key,flow/corr_quad/extract.tcl flow/corr_quad/views.tcl $(QUAD_SDC_FUNC),$(QUAD_FINAL_KEY) $(shell $(QUAD_EXTRACT_TOOL) -version))
QUAD_EQCHECK_FINAL_KEY := $(call quad_key,tools/eqcheck.yaml,$(QUAD_FINAL_KEY) $(QUAD_SYNTH_KEY))
QUAD_STAMPS := $(QUAD_DIR)/stamps

# Top settings of the layout tool: the tree's skew bound (as for the partition), the upper half of
# the tree picked for a non-default rule (flow/sabine_corr/post_cts.tcl then gives those nets the
# trunk's own rule, CLK_TRUNK, in place of the builder's CTS_NDR_0, whose 3.6 um on met5 fits no
# strap gap beside another wire), and the hooks that the top's placement sources.
TOP_CTS_ARGS := -apply_ndr half -max_skew 0.2
TOP_TOOL_TCL := $(ROOT)/tools/top_layout.tcl
TOP_LAYER_TCL := $(ROOT)/tools/top_layers.tcl
TOP_PLACE_TCL := $(ROOT)/tools/top_placement.tcl
# The global router keeps to the track grid. Left to itself, it routes the upper layers off the
# tracks once its passes stop converging (GRT-9013), which leaves the detailed route no room.
TOP_GRT_ARGS := -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -keep_to_tracks
# The stage fails where the router left the track grid (GRT-9013), where a route ends with gcell
# edges that carry more wires than they have free tracks (GRT-9014, also after the incremental
# routes of repair), or where no route ended with every edge within its real tracks (GRT-9010).
# The pass counts of GRT-9038 are only progress. Argument: the stage's log.
top_route_short = ! grep -H 'GRT-901[34]' $(1) && grep -H 'GRT-9010.*all have free tracks' $(1)
# The ECO's incremental routes must stay on the grid too.
top_route_on_grid = ! grep -H 'GRT-9013' $(1)

QUAD_ORFS = cd $(QUAD_DIR) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(QUAD_FLOW)/config.mk QUAD_DIR=$(QUAD_DIR) \
  OPENROAD_EXE=$(QUAD_PNR_TOOL) NUM_CORES=$(THREADS) \
  RESULTS_DIR=$(QUAD_DIR)/results LOG_DIR=$(QUAD_DIR)/logs \
  REPORTS_DIR=$(QUAD_DIR)/reports OBJECTS_DIR=$(QUAD_DIR)/objects

.PHONY: quad-synth quad-floorplan quad-gpl quad-place quad-early quad-equiv quad-abstract quad-check quad-check-cases
.PHONY: quad-cts quad-grt quad-route quad-eco quad-final quad-views quad-equiv-final

quad-synth: $(QUAD_STAMPS)/synth-$(QUAD_SYNTH_KEY)
quad-floorplan: $(QUAD_STAMPS)/floorplan-$(QUAD_FLOORPLAN_KEY)
quad-gpl: $(QUAD_STAMPS)/gpl-$(QUAD_GPL_KEY)
quad-place: $(QUAD_STAMPS)/place-$(QUAD_PLACE_KEY)
quad-equiv: $(QUAD_STAMPS)/eqcheck-$(QUAD_EQCHECK_KEY)
quad-abstract: $(QUAD_STAMPS)/abstract-$(QUAD_ABSTRACT_KEY)
quad-cts: $(QUAD_STAMPS)/cts-$(QUAD_CTS_KEY)
quad-grt: $(QUAD_STAMPS)/grt-$(QUAD_GRT_KEY)
quad-route: $(QUAD_STAMPS)/route-$(QUAD_ROUTE_KEY)
quad-eco: $(QUAD_STAMPS)/eco-$(QUAD_ECO_KEY)
quad-final: $(QUAD_STAMPS)/final-$(QUAD_FINAL_KEY)
quad-views: $(QUAD_STAMPS)/views-$(QUAD_VIEWS_KEY)
quad-equiv-final: $(QUAD_STAMPS)/eqfinal-$(QUAD_EQCHECK_FINAL_KEY)

# SYNTHESIS
$(QUAD_STAMPS)/synth-$(QUAD_SYNTH_KEY):
	rm -rf $(QUAD_DIR)/synth && mkdir -p $(QUAD_DIR)/synth $(QUAD_STAMPS)
	set -o pipefail; $(QUAD_SYNTH_TOOL) tools/synth.tcl corr_quad $(QUAD_DIR)/synth $(THREADS) \
	  $(QUAD_SDC_FUNC) $(QUAD_RTL) 2>&1 | tee $(QUAD_DIR)/synth/synth.log
	rm -f $(QUAD_STAMPS)/synth-* && touch $@

# FLOORPLAN
$(QUAD_STAMPS)/floorplan-$(QUAD_FLOORPLAN_KEY): | $(QUAD_STAMPS)/synth-$(QUAD_SYNTH_KEY)
	rm -rf $(QUAD_DIR)/results $(QUAD_DIR)/logs $(QUAD_DIR)/reports $(QUAD_DIR)/objects
	mkdir -p $(QUAD_DIR)/results
	python3 flow/corr_quad/outline.py --netlist $(QUAD_NETLIST) $(addprefix --lef ,$(QUAD_LEFS)) \
	  --outline flow/corr_quad/outline.mk --output $(QUAD_DIR)/outline.mk
	cp $(QUAD_NETLIST) $(QUAD_DIR)/results/1_2_yosys.v
	cp $(QUAD_SDC_FUNC) $(QUAD_DIR)/results/1_2_yosys.sdc
	$(QUAD_ORFS) do-1_synth do-floorplan
	rm -f $(QUAD_STAMPS)/floorplan-* && touch $@

# PLACEMENT
# Global placement is where CI stops. A constraint that matches nothing is only a warning to
# the tools, so their logs are searched for it.
$(QUAD_STAMPS)/gpl-$(QUAD_GPL_KEY): | $(QUAD_STAMPS)/floorplan-$(QUAD_FLOORPLAN_KEY)
	$(QUAD_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	! grep -H 'STA-0[0-9]*\].*\(not found\|does nothing\|matched\)' \
	  $(QUAD_DIR)/logs/1_synth.log $(QUAD_DIR)/logs/2_1_floorplan.log $(QUAD_DIR)/logs/3_3_place_gp.log
	rm -f $(QUAD_STAMPS)/gpl-* && touch $@

$(QUAD_STAMPS)/place-$(QUAD_PLACE_KEY): | $(QUAD_STAMPS)/gpl-$(QUAD_GPL_KEY)
	$(QUAD_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	rm -f $(QUAD_STAMPS)/place-* && touch $@

# CLOCK TREE AND ROUTING
$(QUAD_STAMPS)/cts-$(QUAD_CTS_KEY): | $(QUAD_STAMPS)/place-$(QUAD_PLACE_KEY)
	$(QUAD_ORFS) CTS_ARGS="$(QUAD_CTS_ARGS)" do-4_1_cts do-4_cts
	rm -f $(QUAD_STAMPS)/cts-* && touch $@

$(QUAD_STAMPS)/grt-$(QUAD_GRT_KEY): | $(QUAD_STAMPS)/cts-$(QUAD_CTS_KEY)
	$(QUAD_ORFS) do-5_1_grt
	rm -f $(QUAD_STAMPS)/grt-* && touch $@

$(QUAD_STAMPS)/route-$(QUAD_ROUTE_KEY): | $(QUAD_STAMPS)/grt-$(QUAD_GRT_KEY)
	$(QUAD_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	rm -f $(QUAD_STAMPS)/route-* && touch $@

# ECO
# Repairs on the routed database with extracted parasitics, then the changed nets are routed again.
$(QUAD_STAMPS)/eco-$(QUAD_ECO_KEY): | $(QUAD_STAMPS)/route-$(QUAD_ROUTE_KEY)
	set -o pipefail; cd $(QUAD_DIR) && RESULTS_DIR=$(QUAD_DIR)/results REPORTS_DIR=$(QUAD_DIR)/reports \
	  QUAD_SDC_FILE=$(ROOT)/$(QUAD_SDC_FUNC) QUAD_LIB_DIR=$(QUAD_LIB_DIR) QUAD_RCX_DIR=$(QUAD_RCX_DIR) \
	  $(QUAD_PNR_TOOL) -exit -no_init -threads $(THREADS) $(QUAD_FLOW)/eco.tcl 2>&1 | tee $(QUAD_DIR)/logs/5_4_eco.log
	rm -f $(QUAD_STAMPS)/eco-* && touch $@

# FINAL
# The ECO's database stands in for the stock fill stage, which only copies it without USE_FILL.
$(QUAD_STAMPS)/final-$(QUAD_FINAL_KEY): | $(QUAD_STAMPS)/eco-$(QUAD_ECO_KEY)
	cp $(QUAD_DIR)/results/5_eco.odb $(QUAD_DIR)/results/6_1_fill.odb
	cp $(QUAD_DIR)/results/5_route.sdc $(QUAD_DIR)/results/6_1_fill.sdc
	$(QUAD_ORFS) do-6_final.sdc do-6_report do-gds
	python3 flow/corr_quad/gds_pins.py $(QUAD_GDS)
	rm -f $(QUAD_STAMPS)/final-* && touch $@

# Views for the top, one session for each corner, from the final database and its DEF.
$(QUAD_STAMPS)/views-$(QUAD_VIEWS_KEY): | $(QUAD_STAMPS)/final-$(QUAD_FINAL_KEY)
	rm -rf $(QUAD_DIR)/views && mkdir -p $(QUAD_DIR)/views
	set -o pipefail; for corner in $(QUAD_CORNERS); do \
	  QUAD_TECH_LEF=$(word 1,$(QUAD_LEFS)) QUAD_CELL_LEF=$(word 2,$(QUAD_LEFS)) QUAD_VIEW_DEF=$(QUAD_FINAL_DEF) \
	  QUAD_VIEW_RULES=$(QUAD_RCX_DIR)/rules.openrcx.sky130A.$$(case $$corner in ss_*) echo max;; ff_*) echo min;; *) echo nom;; esac).calibre \
	  QUAD_VIEW_SPEF=$(QUAD_DIR)/views/corr_quad_$$corner.spef \
	  $(QUAD_EXTRACT_TOOL) -exit -no_init -threads $(THREADS) flow/corr_quad/extract.tcl \
	  2>&1 | tee $(QUAD_DIR)/views/$$corner.log || exit 1; \
	  QUAD_VIEW_CORNER=$$corner QUAD_VIEW_LIBERTY=$(QUAD_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
	  QUAD_VIEW_DB=$(QUAD_DIR)/results/6_final.odb QUAD_VIEW_SPEF=$(QUAD_DIR)/views/corr_quad_$$corner.spef \
	  QUAD_VIEW_SDC=$(ROOT)/$(QUAD_SDC_FUNC) QUAD_VIEW_DIR=$(QUAD_DIR)/views \
	  QUAD_VIEW_LEF=$$([ $$corner = ss_100C_1v60 ] && echo 1 || echo 0) \
	  $(QUAD_PNR_TOOL) -exit -no_init -threads $(THREADS) flow/corr_quad/views.tcl \
	  2>&1 | tee -a $(QUAD_DIR)/views/$$corner.log || exit 1; \
	done
	rm -f $(QUAD_STAMPS)/views-* && touch $@

quad-early: quad-gpl
	cp $(QUAD_GPL_DEF) $(QUAD_EARLY_DEF)

quad-check: quad-place
	python3 scripts/check_floorplan.py --def $(QUAD_PLACED_DEF) $(addprefix --lef ,$(QUAD_LEFS)) \
	  --config flow/corr_quad/config.mk --outline $(QUAD_DIR)/outline.mk

quad-check-cases:
	python3 scripts/check_floorplan.py --expect-failures tests/cases/check_floorplan_bad/expected.txt \
	  --def tests/cases/check_floorplan_bad/design.def $(addprefix --lef ,$(QUAD_LEFS)) \
	  --config flow/corr_quad/config.mk --outline tests/cases/check_floorplan_bad/outline.mk

# EQUIVALENCE
# A netlist against the RTL, with scan held off. The RTL ties scan_out low and the layout drives
# it from the chains, so both sides lose that port. The checker refuses links and inputs in its
# own folder, hence the real path and the in/ folder. Arguments: folder, netlist.
define quad_eqcheck
	rm -rf $(1) && mkdir -p $(1)/in
	$(QUAD_SYNTH_TOOL) ref --top corr_quad --lib $(QUAD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --remove-port scan_out -o $(1)/in/reference.v $(QUAD_RTL)
	python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	  text = text.replace("scan_in,\n    scan_out);", "scan_in);").replace(" output [1:0] scan_out;", " wire [1:0] scan_out;"); \
	  open(sys.argv[2], "w").write(text)' $(2) $(1)/in/netlist.v
	cp -r $(QUAD_DIR)/synth/stages $(1)/in/stages
	sed -e 's|@LIBERTY@|$(QUAD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(QUAD_EQUIVALENCE_TOOL) --config job.yaml
endef

# The last netlist of the CI flow.
$(QUAD_STAMPS)/eqcheck-$(QUAD_EQCHECK_KEY): | $(QUAD_STAMPS)/gpl-$(QUAD_GPL_KEY)
	$(call quad_eqcheck,$(QUAD_DIR)/eqcheck,$(QUAD_GPL_NETLIST))
	rm -f $(QUAD_STAMPS)/eqcheck-* && touch $@

# The routed netlist, after the tree, repairs, antenna cells and the ECO.
$(QUAD_STAMPS)/eqfinal-$(QUAD_EQCHECK_FINAL_KEY): | $(QUAD_STAMPS)/final-$(QUAD_FINAL_KEY)
	$(call quad_eqcheck,$(QUAD_DIR)/eqcheck_final,$(QUAD_FINAL_NETLIST))
	rm -f $(QUAD_STAMPS)/eqfinal-* && touch $@

# VIEWS FOR THE TOP
# LEF and one Liberty view for each corner, written from the placed database.
$(QUAD_STAMPS)/abstract-$(QUAD_ABSTRACT_KEY): | $(QUAD_STAMPS)/place-$(QUAD_PLACE_KEY)
	rm -rf $(QUAD_DIR)/abstract && mkdir -p $(QUAD_DIR)/abstract
	set -o pipefail; for corner in $(QUAD_CORNERS); do \
	  QUAD_VIEW_CORNER=$$corner QUAD_VIEW_LIBERTY=$(QUAD_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
	  QUAD_VIEW_DB=$(QUAD_DIR)/results/3_place.odb QUAD_VIEW_SDC=$(ROOT)/$(QUAD_SDC_FUNC) \
	  QUAD_VIEW_DIR=$(QUAD_DIR)/abstract QUAD_VIEW_LEF=$$([ $$corner = ss_100C_1v60 ] && echo 1 || echo 0) \
	  $(QUAD_PNR_TOOL) -exit -no_init -threads $(THREADS) flow/corr_quad/abstract.tcl \
	  2>&1 | tee $(QUAD_DIR)/abstract/$$corner.log || exit 1; \
	done
	rm -f $(QUAD_STAMPS)/abstract-* && touch $@
