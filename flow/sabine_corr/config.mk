FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
TOP_BUILD ?= $(PROJECT_DIR)/build/sabine_corr

# DESIGN
export DESIGN_NAME = sabine_corr
export DESIGN_NICKNAME = sabine_corr
export PLATFORM = sky130hd
export SYNTH_NETLIST_FILES ?= $(TOP_BUILD)/synth/sabine_corr.v
export SDC_FILE = $(PROJECT_DIR)/constraints/sabine_corr.func.sdc

# VIEWS
# The SRAM views are run-time copies (flow/sabine_corr/views.py): the Liberty without the
# 0.04 ns pin slew limit and the LEF with antenna gate area on the inputs.
export QUAD_MASTER = corr_quad
export SRAM_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
STD_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(TOP_BUILD)/views/$(SRAM_MASTER).lef $(QUAD_LEF)
export ADDITIONAL_LIBS = $(TOP_BUILD)/views/$(SRAM_MASTER).lib $(QUAD_LIB_TYPICAL)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(TOP_BUILD)/views/$(SRAM_MASTER).lib $(QUAD_LIB_SLOW)
export FAST_LIB_FILES = $(STD_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(TOP_BUILD)/views/$(SRAM_MASTER).lib $(QUAD_LIB_FAST)

# FLOORPLAN
export DIE_AREA = 0 0 3200 1680
export CORE_AREA = 2.76 2.72 3197.24 1677.28
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 4
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# PLACEMENT
# The top's own logic fills a sixth of the free rows, so a moderate density keeps it near
# the pins and macros that it serves.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
