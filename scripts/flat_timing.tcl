source [file join [file dirname [info script]] flat_load.tcl]

# SLACK
set figures [open $::env(CHECK_FIGURES) w]
puts $figures "setup_ns [worst_slack -max]"
puts $figures "hold_ns [worst_slack -min]"
puts $figures "setup_tns_ns [total_negative_slack -max]"
close $figures

# REPORTS
report_parasitic_annotation -report_unannotated > $::env(CHECK_REPORTS)/annotation.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(CHECK_REPORTS)/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(CHECK_REPORTS)/hold.rpt
