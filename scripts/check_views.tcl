# VIEWS
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

set block $::env(VIEWS_BLOCK)
set instance $::env(VIEWS_INSTANCE)
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} { error "no LEF macro $block" }
set lib_cell [lindex [get_lib_cells -quiet */$block] 0]
if {$lib_cell eq ""} { error "no Liberty cell $block" }

# CLOCK
lassign $::env(VIEWS_CLOCK) period hold_uncertainty setup_uncertainty
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# The SoC clocks its port registers level with the block's insertion delay, which the view gives
# only as a range. Setup launches at the late end and captures at the early end, hold the other
# way round, so the figures hold wherever the SoC's tree lands in that range.
lassign $::env(VIEWS_INSERTION) early late
set checked {}

proc budget {port input output {checks {setup hold}}} {
  global early late checked
  if {[get_property $port direction] eq "input"} {
    lassign $input minimum maximum
    set_input_delay -clock clk -max [expr {$late + $maximum}] $port
    if {"hold" in $checks} { set_input_delay -clock clk -min [expr {$early + $minimum}] $port }
  } else {
    lassign $output minimum maximum
    set_output_delay -clock clk -max [expr {$maximum - $early}] $port
    if {"hold" in $checks} { set_output_delay -clock clk -min [expr {$minimum - $late}] $port }
  }
  dict set checked [get_full_name $port] [join $checks ,]
}

# MODE
set constants [dict keys $::env(VIEWS_HELD)]
dict for {name value} $::env(VIEWS_HELD) {
  set_case_analysis $value [get_ports $name]
}

# DRIVE AND LOAD
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} { lappend data_inputs $port }
}
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $data_inputs
set_load 0.015 [all_outputs]

# PORT BUDGETS
foreach {pattern input output} $::env(VIEWS_BUDGETS) {
  foreach port [get_ports *] {
    if {[string match $pattern [get_full_name $port]]} { budget $port $input $output }
  }
}

# BOUNDED INPUTS
# The block bounds such an input (rst_n) to its flops and retimes or holds its release, so the
# SoC takes the rest of the period and there is no hold check on the pin.
dict for {name bound} $::env(VIEWS_BOUNDED) {
  budget [get_ports $name] [list 0 [expr {$period - $bound}]] {} setup
}

# PORTS
# One line a port: presence in each view, the arcs from clk to the block's pin and the worst
# slack through the port. Extra pins of the views follow.
set report [open $::env(VIEWS_PORTS) w]
set names {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  lappend names $name
  set kind data
  if {$name eq "clk"} { set kind clock }
  if {$name in $constants} { set kind constant }
  set checks [expr {[dict exists $checked $name] ? [dict get $checked $name] : "-"}]
  set in_lef [expr {[$master findMTerm $name] ne "NULL"}]
  set in_liberty [expr {[$lib_cell find_liberty_port $name] ne "NULL"}]
  array set arcs {setup 0 hold 0 clock 0}
  set pin [get_pins -quiet $instance/$name]
  if {$pin ne "" && $name ne "clk"} {
    foreach edge [get_timing_edges -from [get_pins $instance/clk] -to $pin] {
      switch -- [$edge role] {
        setup - recovery { incr arcs(setup) }
        hold - removal { incr arcs(hold) }
        "Reg Clk to Q" { incr arcs(clock) }
      }
    }
  }
  puts $report [format "port %s %s %s %s %d %d %d %d %d %s %s" $name [get_property $port direction] $kind $checks \
    $in_lef $in_liberty $arcs(setup) $arcs(hold) $arcs(clock) \
    [get_property $port slack_max] [get_property $port slack_min]]
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[$mterm getName] ni $names} { puts $report "extra lef [$mterm getName]" }
}
foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
  set name [get_name $lib_pin]
  if {$name ni $names && [lsearch -glob $names "$name\\\[*"] < 0} { puts $report "extra liberty $name" }
}
close $report
