source [file join [file dirname [info script]] flat_load.tcl]

# REGISTERS
# Macros are no sinks of the register tree, so their clock pins stay out of the mean.
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  set macro 0
  foreach pattern $::env(CHECK_MACROS) {
    if {[string match $pattern $master]} {
      set macro 1
    }
  }
  if {!$macro} {
    dict set registers [get_full_name $cell] 1
  }
}

# PORT REGISTERS
# Clock, reset and test controls reach nearly every register, so only data ports count.
set skipped [concat [get_ports $::env(CHECK_CLOCK_PORT)] [get_ports $::env(CHECK_CONTROL_PORTS)]]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $skipped $port] < 0} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {[get_property $pin is_port]} continue
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $cell]} {
    dict set port_registers $cell input
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_port]} continue
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $cell]} {
    if {[dict exists $port_registers $cell]} {
      dict set port_registers $cell both
    } else {
      dict set port_registers $cell output
    }
  }
}

# ARRIVALS
# Each register's clock arrives midway between its early and late rise, as budgets count it.
set arrivals [open $::env(CHECK_ARRIVALS) w]
foreach cell [dict keys $registers] {
  set clock_pin ""
  foreach pin [get_pins -of_objects [get_cells $cell]] {
    if {[get_property $pin is_register_clock]} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    puts $arrivals "$cell - - none"
    continue
  }
  set early [get_property $clock_pin arrival_min_rise]
  set late [get_property $clock_pin arrival_max_rise]
  set side [expr {[dict exists $port_registers $cell] ? [dict get $port_registers $cell] : "inside"}]
  puts $arrivals "$cell $early $late $side"
}
close $arrivals

set figures [open $::env(CHECK_FIGURES) w]
puts $figures "period_ns [get_property [lindex [all_clocks] 0] period]"
close $figures
