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

# TOP PORTS AGAINST THE TOP'S OWN MEAN
# Flat, the SDC takes the mean clock arrival over the partitions' registers as well. The top's
# sign-off counts its port budgets from its own registers, since the partitions are views there,
# so for the budget comparison every port delay moves to the top register nearest that mean.
# Without -add_delay each line replaces the old delay of its port, edge and min or max.
if {[info exists ::env(CHECK_THROUGH)] && $::env(CHECK_THROUGH) ne "."} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inside [get_property [get_lib_cells -of_objects $cell] is_memory]
    foreach instance $::env(CHECK_THROUGH) {
      if {[string match $instance/* [get_full_name $cell]]} {
        set inside 1
      }
    }
    if {!$inside} {
      dict set arrivals [get_full_name $pin] [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set reference [lindex [lsort -real -index 1 [lmap {pin time} $arrivals {list $pin [expr {abs($time - $mean)}]}]] 0 0]

  write_sdc $::env(CHECK_REPORTS)/flat.sdc
  set text [open $::env(CHECK_REPORTS)/flat.sdc]
  foreach line [split [read $text] "\n"] {
    if {[regexp {^set_(?:input|output)_delay .*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> old]} {
      eval [string map [list "{$old}" "{$reference}" " -add_delay" ""] $line]
    }
  }
  close $text
  set figures [open $::env(CHECK_FIGURES) a]
  puts $figures "top_mean_clock_ns $mean"
  close $figures
}

# SLACK THROUGH PORTS
# Setup and hold slack through each pin, asked for where port budgets are compared. "." stands
# for the design's own ports, any other entry for the pins of that instance. The constraints are
# written out too, since write_sdc gives every port's delay on a line of its own.
if {[info exists ::env(CHECK_THROUGH)]} {
  write_sdc $::env(CHECK_REPORTS)/constraints.sdc
  set through [open $::env(CHECK_REPORTS)/through.txt w]
  set through_min [open $::env(CHECK_REPORTS)/through_min.txt w]
  foreach instance $::env(CHECK_THROUGH) {
    if {$instance eq "."} {
      set pins [concat [all_inputs] [all_outputs]]
    } else {
      set pins [get_pins $instance/*]
    }
    foreach pin $pins {
      foreach {delay file} [list max $through min $through_min] {
        set paths [find_timing_paths -through $pin -path_delay $delay -sort_by_slack -group_path_count 1]
        set slack none
        if {$paths ne ""} {
          set slack [get_property [lindex $paths 0] slack]
        }
        puts $file "[get_full_name $pin] $slack"
      }
    }
  }
  close $through
  close $through_min
}
