export DESIGN_NAME = corr_quad
export DESIGN_NICKNAME = corr_quad
export PLATFORM = sky130hd

QUAD_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
QUAD_ROOT := $(abspath $(QUAD_FLOW_DIR)/../..)
QUAD_DIR ?= $(QUAD_ROOT)/build/corr_quad

# CORNERS
# Setup closes at the slow corner and hold at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(QUAD_DIR)/synth/corr_quad.v
export SDC_FILE = $(QUAD_ROOT)/constraints/corr_quad.func.sdc

# FLOORPLAN
include $(QUAD_FLOW_DIR)/outline.mk
export FOOTPRINT_TCL = $(QUAD_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(QUAD_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(QUAD_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# PLACEMENT
# Only inputs get the stock port buffers. Outputs get strong ones at their pins after global
# placement, so that the top sees a fast edge that no inside load slows down.
export BUFFER_PORTS_ARGS = -inputs
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(QUAD_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(QUAD_FLOW_DIR)/post_detail_place.tcl

# CLOCK TREE
# Repair runs in the hook, once the port budgets have been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(QUAD_FLOW_DIR)/post_cts.tcl
export QUAD_SDC_FILE = $(QUAD_ROOT)/constraints/corr_quad.func.sdc
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
# Antennas are repaired in the hook with a ratio margin, not by the stock pass.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(QUAD_FLOW_DIR)/post_global_route.tcl

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FINISH
export POST_FINAL_REPORT_TCL = $(QUAD_FLOW_DIR)/final_reports.tcl
