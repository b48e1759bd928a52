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
# Without -flat the trace stops at a partition's pins, and the registers behind them are missed.
set skipped [concat [get_ports $::env(CHECK_CLOCK_PORT)] [get_ports $::env(CHECK_CONTROL_PORTS)]]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $skipped $port] < 0} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $cell]} {
    dict set port_registers $cell input
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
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
# Registers inside a partition are taken the same way, on the flat design.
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

# PARTITION PINS
# The trace without -flat ends on the nets that enter or leave a partition. Their pins are
# grouped by bus, with the worst slack of the paths through each group. The fanin of an output
# also climbs a register's clock pin into the tree, whose nets reach the partitions' clock pins.
set crossed {}
foreach pin [concat [get_fanout -from $inputs] [get_fanin -to [all_outputs]]] {
  if {[get_property $pin is_clock]} continue
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $other is_hierarchical]} {
      regsub {\[[0-9]+\]$} [get_full_name $other] {} bus
      dict lappend crossed $bus $other
    }
  }
}
set buses [open $::env(CHECK_PINS) w]
dict for {bus pins} $crossed {
  set pins [lsort -unique $pins]
  set slack {}
  foreach delay {max min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    lappend slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "-"}]
  }
  puts $buses "$bus [llength $pins] [join $slack]"
}
close $buses

set figures [open $::env(CHECK_FIGURES) w]
puts $figures "period_ns [get_property [lindex [all_clocks] 0] period]"
close $figures
