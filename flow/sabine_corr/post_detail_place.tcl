# PLACEMENT RESULTS
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/3_place_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 3 > $reports/3_place_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/3_place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_worst_slack -max -digits 3 > $reports/3_place_slack.txt
report_tns -digits 3 >> $reports/3_place_slack.txt
report_worst_slack -min -digits 3 >> $reports/3_place_slack.txt
report_design_area > $reports/3_place_area.txt
report_cell_usage > $reports/3_place_cells.txt

write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/3_place.v
