# FINAL REPORTS
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 > $reports/6_final_slack.txt
report_tns -digits 3 >> $reports/6_final_slack.txt
report_worst_slack -min -digits 3 >> $reports/6_final_slack.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/6_final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $reports/6_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_clock_skew -setup -digits 3 > $reports/6_final_skew.txt
report_clock_skew -hold -digits 3 >> $reports/6_final_skew.txt
report_clock_latency -include_internal_latency -digits 3 > $reports/6_final_latency.txt
report_design_area > $reports/6_final_area.txt
report_cell_usage > $reports/6_final_cells.txt
check_antennas -report_file $reports/6_final_antennas.txt
