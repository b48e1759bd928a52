# Clock slew at every clock gate's CLK pin, one corner a session, against GATE_SLEW_LIMIT (ns).
# Environment: GATE_SLEW_LIBERTY (files), GATE_SLEW_ODB, GATE_SLEW_SPEF, GATE_SLEW_SDC,
# GATE_SLEW_OUTPUT, GATE_SLEW_LIMIT.
foreach library $::env(GATE_SLEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(GATE_SLEW_ODB)
read_spef $::env(GATE_SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GATE_SLEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3

# GATE PINS
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {![llength $gates]} {
  error "no clock gate in the design"
}
set limit $::env(GATE_SLEW_LIMIT)
set rows {}
set over 0
foreach gate $gates {
  set pin [get_pins [get_full_name $gate]/CLK]
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew eq "INF"} {
    error "no slew at [get_full_name $pin]"
  }
  if {$slew > $limit} {
    incr over
  }
  lappend rows [list [get_full_name $pin] $slew]
}

set out [open $::env(GATE_SLEW_OUTPUT) w]
foreach row [lsort -real -decreasing -index 1 $rows] {
  puts $out [format "%-50s %6.3f" {*}$row]
}
close $out
puts [format "clock gates: %d, worst CLK slew %.3f ns, %d over %.3f ns" [llength $rows] \
  [lindex [lsort -real -decreasing -index 1 $rows] 0 1] $over $limit]
