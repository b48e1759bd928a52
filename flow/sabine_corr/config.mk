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
export DIE_AREA = 0 0 3200 1690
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
# the pins and macros that it serves. At 0.50 every release 1.2 trial ended its global route with
# gcell edges short of real tracks, and at 0.45 one of three did. 0.42 closed on the track grid in
# both its trials, and with the channel reserves of pre_global_route.tcl in a third whose
# partition had changed (runs/sabine_corr/release_1_2_trials.rst).
export PLACE_DENSITY = 0.42
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# Long nets across the partitions, the SRAM rows and the band are kept off met1 once global
# placement is done (post_global_place.tcl). met2 stays in the range, because the channels and
# gaps have only met2 and met4 for the vertical wires.
export LONG_NET_UM = 400
export LONG_NET_LAYERS = met2-met5
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# CLOCK TREE
# Each SRAM clock pin gets a buffer before the tree is built, and repair runs in the hook once
# the port budgets have been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export TOP_SDC_FILE = $(PROJECT_DIR)/constraints/sabine_corr.func.sdc
# Partition inputs are held to their budgets from the partition's SDC on the top's side, less a
# margin for what the bound leaves out (budgets.tcl). The bound ignores clock latency, while the
# budget counts from the partition's mean clock under the 5% derate. That difference reached
# 0.43 ns on the release 1.2 trials, so the margin was 0.5 ns. Under the trunk rule, which shares
# the link strip's met5 with the cfg_ bus, cfg_addr reached u_quad0 53 ps over that bound after
# the ECO, with 0.59 ns to its budget, so the margin is 0.4 ns and the flat check holds the rest.
export QUAD_SDC_FILE = $(PROJECT_DIR)/constraints/corr_quad.func.sdc
export BUDGET_MARGIN = 0.4
export BUDGET_PASS_PORTS = ev_valid[*] ev_data[*] scan_in[*]
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1
# Hold repair after the tree (post_cts.tcl) keeps a margin of its own over the placement's
# estimates; global route's repair keeps HOLD_SLACK_MARGIN, and the ECO 0.03 ns on the extracted
# layout. With 0.1 ns at both stages the routed top of release 1.3 had 774 hold buffers and 0.104 ns
# of hold at sign-off (top_record_12). With 0.05 ns after the tree the trial top_t13rc had 456, and
# 0.118 ns of hold at sign-off; with 0.05 ns at global route too, the flow put 590 in (release 1.3
# trials, Repeaters and clock latency).
export TREE_HOLD_SLACK_MARGIN = 0.05
# The tree's upper levels, which carry no register or macro clock pin, are routed on met4 and met5
# (pre_cts.tcl sets the same range for the tree builder's estimates).
export MIN_CLK_ROUTING_LAYER = met4
# Added clock delay at each partition's clk pin, ns at ss_100C_1v60 (post_cts.tcl). The tree
# balances a partition's pin against the insertion delay in its view, which is that of its latest
# registers, so the lane registers came 0.39 to 0.64 ns before the mean of the block's registers
# (check-port-skew-top on release 1.1). The delays are a little under those offsets, which keeps
# the hold buffers on the lanes few. With the top's clock gates, u_quad2 and u_quad3 came 0.28 and
# 0.32 ns early and their ev_ready and fl_ outputs fell up to 43 ps under their minimum budgets, so
# both take 0.15 ns more. On the release 1.3 layout u_quad0's ports came 0.29 ns before the mean,
# and its ev_ready and fl_ outputs fell up to 49 ps under their minimum budgets (top_record_10), so
# it aims at 0.15 ns more; no single delay cell adds between 0.56 and 0.91 ns there, so it takes a
# second cell in front (post_cts.tcl).
# With the clocks aimed there, the flush data of the partitions reached the top's gated link entries
# early, and hold repair put 256 buffers on fl_data (top_record_12). Each aim is now 0.15 ns
# later: u_quad0 to u_quad2 take a clkdlybuf4s50_2, which adds 0.91 to 0.95 ns at the tree
# stage, and u_quad3 keeps its clkdlybuf4s25_2, whose 0.51 ns falls within 0.15 ns of the aim.
# On the trial top_t13rc 14 hold buffers stayed on the partitions' flush data (release 1.3
# trials, Repeaters and clock latency).
export QUAD_CLOCK_DELAY = u_quad0 0.85 u_quad1 0.75 u_quad2 0.70 u_quad3 0.65

# GLOBAL ROUTE
# Antennas are repaired in the hook with a ratio margin, not by the stock pass.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FINISH
# The partitions enter the stream with their pin shapes drawn on the metal (gds_pins.py).
export ADDITIONAL_GDS = $(TOP_BUILD)/views/$(QUAD_MASTER).gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_MASTER).gds
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_reports.tcl
