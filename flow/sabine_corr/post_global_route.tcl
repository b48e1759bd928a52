# ANTENNAS
# A margin of 30% keeps nets that detailed routing lengthens inside the rule.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.txt

# GLOBAL ROUTE REPORTS
estimate_parasitics -global_routing
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 > $reports/5_1_grt_slack.txt
report_tns -digits 3 >> $reports/5_1_grt_slack.txt
report_worst_slack -min -digits 3 >> $reports/5_1_grt_slack.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $reports/5_1_grt_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/5_1_grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.txt
report_clock_latency -include_internal_latency -digits 3 > $reports/5_1_grt_latency.txt
report_design_area > $reports/5_1_grt_area.txt
