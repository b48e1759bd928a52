foreach lib $::env(ROUTE_CHECK_LIBS) { read_liberty $lib }
read_db $::env(ROUTE_CHECK_DB)
read_sdc $::env(ROUTE_CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# GLOBAL ROUTE
# The placed design is routed with the route stage's layer and router settings. Overflow is
# reported, not refused, so that its map can be read.
set_routing_layers -signal met1-met5 -clock met3-met5
source [file join [file dirname [info script]] pre_global_route.tcl]
global_route -congestion_report_file $::env(ROUTE_CHECK_REPORT) -allow_congestion {*}$::env(ROUTE_CHECK_ARGS)

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
