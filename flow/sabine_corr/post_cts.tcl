# PORT BUDGETS ON THE TREE
# The budgets count from the mean clock arrival, which exists only now. SDC_FILE is unset by
# this stage, so the path comes under a name of our own.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_clock_latency -include_internal_latency -digits 3 > $reports/4_cts_latency.txt
report_clock_skew -setup -digits 3 > $reports/4_cts_skew.txt
report_clock_skew -hold -digits 3 >> $reports/4_cts_skew.txt
report_worst_slack -max -digits 3 > $reports/4_cts_slack_before.txt
report_worst_slack -min -digits 3 >> $reports/4_cts_slack_before.txt

# REPAIR
# scan_en and test_mode are constant in this mode, so repair would leave their nets as they are,
# but sign-off holds those nets to the slew limit too. They are repaired free of the case
# analysis, which the SDC then sets again. Setup is repaired at ss_100C_1v60 and hold at both
# corners, with the margins of config.mk.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing_helper
detailed_placement
check_placement -verbose

# TREE REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/4_cts_slack.txt
report_tns -digits 3 >> $reports/4_cts_slack.txt
report_worst_slack -min -digits 3 >> $reports/4_cts_slack.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $reports/4_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $reports/4_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
report_design_area > $reports/4_cts_area.txt
