# DESIGN
foreach library $::env(PATHS_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_TOP)

# PARASITICS
# The SDC places its port budgets against the mean clock arrival on the routed tree, which it
# reads while it is sourced, so the parasitics must be in before it.
read_spef $::env(PATHS_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# FIGURES
set figures [open $::env(PATHS_WORK)/figures.txt w]
puts $figures "setup_ns [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $figures "hold_ns [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
close $figures

# PATHS
# One path per endpoint, sorted across the path groups, so that the first lines of each report
# are the worst of the whole design whatever group they belong to.
set count $::env(PATHS_COUNT)
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew net input_pins} -digits 3 > $::env(PATHS_WORK)/setup.rpt
report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew net input_pins} -digits 3 > $::env(PATHS_WORK)/hold.rpt

# CLOCK GATE ENABLES
# The worst path to each clock gate's enable, which the report reads at the late corner.
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"] -filter "lib_pin_name == GATE"]
if {[llength $gate_pins]} {
  report_checks -path_delay max -to $gate_pins -group_path_count [llength $gate_pins] -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {fanout cap slew net input_pins} -digits 3 > $::env(PATHS_WORK)/gates.rpt
}

