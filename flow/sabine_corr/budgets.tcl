# PARTITION BUDGETS ON THE TOP'S SIDE
# The top times each partition through its view, so a path into a partition only has to fit the
# period together with the partition's own need, and repair would spend the partition's margin
# too. Each budgeted partition input is held here to its budget from the partition's SDC, less
# BUDGET_MARGIN for the launching register's place in the tree. Sign-off reads the SDC alone.
# Ports that the top passes on from its own pins (BUDGET_PASS_PORTS) are left out, because their
# top side is the top's pin budget, which no bound here can change.
#
# A path delay bound on a view's input keeps the view's setup time, which is the partition's own
# need. The bound is set once to read that setup time back from the required time, and then set
# again with the setup time added, so that the wire and cells up to the pin get the budget alone.
set reader [open $::env(QUAD_SDC_FILE)]
set bounds {}
foreach line [split [read $reader] "\n"] {
  if {![regexp {^set_input_delay .* -max ([0-9.]+) \[get_ports (\{[^\}]+\}|[^\s\]]+)\]} $line -> budget ports]} continue
  set ports [string trim $ports "{}"]
  foreach port $ports {
    if {$port in $::env(BUDGET_PASS_PORTS)} continue
    set pins [get_pins -quiet u_quad*/$port]
    if {$pins eq ""} { error "no partition pin matches $port" }
    foreach pin $pins {
      lappend bounds $pin [expr {$budget - $::env(BUDGET_MARGIN)}]
    }
  }
}
close $reader
if {$bounds eq ""} { error "no partition budget read from $::env(QUAD_SDC_FILE)" }

foreach {pin bound} $bounds {
  set_max_delay -ignore_clock_latency $bound -to $pin
}
set settings {}
foreach {pin bound} $bounds {
  set required [expr {max([get_property $pin required_max_rise], [get_property $pin required_max_fall])}]
  lappend settings $pin [expr {2 * $bound - $required}]
}
foreach {pin bound} $settings {
  set_max_delay -ignore_clock_latency $bound -to $pin
}
puts "[expr {[llength $bounds] / 2}] partition input pins held to their budgets"
