source [file join [file dirname [info script]] flat_load.tcl]

# PARASITIC ANNOTATION
# A driver with nothing to drive (an unread input, an unused carry or tie output) carries no
# parasitics and is not counted. A name that cannot be found is counted.
report_parasitic_annotation -report_unannotated > $::env(CHECK_REPORTS)/annotation.rpt
set unannotated 0
set report [open $::env(CHECK_REPORTS)/annotation.rpt]
foreach line [split [read $report] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_ports -quiet $name]
  if {$driver eq ""} {
    set driver [get_pins -quiet $name]
  }
  if {$driver eq ""} {
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
close $report

# SLACK
set figures [open $::env(CHECK_FIGURES) w]
puts $figures "setup_ns [worst_slack -max]"
puts $figures "hold_ns [worst_slack -min]"
puts $figures "setup_tns_ns [total_negative_slack -max]"
puts $figures "unannotated_drivers $unannotated"
close $figures

# PATHS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(CHECK_REPORTS)/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(CHECK_REPORTS)/hold.rpt
