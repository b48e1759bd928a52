# CLOCK LATENCY OF THE TOP
# Late clock arrival (the rising edge at the clock pin, derates included) at the top's own flops,
# the bank clock gates, the SRAM clock pins and the partitions' clk pins, with the number of
# tree stages (buffers and inverters) from the clk port to each. OpenROAD, one corner a session.
#
# Environment: LATENCY_LIBERTY (files), LATENCY_ODB, LATENCY_SPEF, LATENCY_SDC, LATENCY_OUTPUT,
# LATENCY_QUAD (partition master), LATENCY_SRAM (SRAM master). Without LATENCY_SPEF the wires are
# estimated from the placement with the layer values of LATENCY_RC, as the flow estimates them
# at the tree stage, which reads the tree of a trial before it is routed.
if {[info exists ::env(LATENCY_LIBERTY)]} {
  foreach library $::env(LATENCY_LIBERTY) {
    read_liberty $library
  }
}
if {[info exists ::env(LATENCY_ODB)]} {
  read_db $::env(LATENCY_ODB)
  if {[info exists ::env(LATENCY_SPEF)] && $::env(LATENCY_SPEF) ne ""} {
    read_spef $::env(LATENCY_SPEF)
  } else {
    source $::env(LATENCY_RC)
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $::env(LATENCY_SDC)
  set_propagated_clock [all_clocks]
}
# Builds the timing graph, which the pin properties below read.
report_worst_slack -max -digits 3

set block [ord::get_db_block]

# STAGES
# Walks the clock net from the port through buffers and inverters, counting stages to each sink.
set stages [dict create]
set queue [list [list [$block findNet clk] 0]]
set sinks {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend outputs $other }
    }
    if {[regexp {__(clkbuf|buf|bufbuf|bufinv|clkinv|clkinvlp|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} $name] && [llength $outputs] == 1} {
      lappend queue [list [[lindex $outputs 0] getNet] [expr {$depth + 1}]]
    } elseif {[string match *dlclkp* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      # A clock gate is a sink of its own and one more stage for the flops behind it.
      dict set stages "[$inst getName]/CLK" $depth
      lappend sinks [list $inst CLK $master]
      lappend queue [list [[lindex $outputs 0] getNet] [expr {$depth + 1}]]
    } else {
      dict set stages "[$inst getName]/[[$iterm getMTerm] getName]" $depth
      lappend sinks [list $inst [[$iterm getMTerm] getName] $master]
    }
  }
}

# GROUPS
set groups {top_flops clock_gates sram_clk quad_clk other}
foreach group $groups {
  dict set times $group {}
  dict set depths $group {}
}
foreach sink $sinks {
  lassign $sink inst pin master
  set name [$master getName]
  set full "[$inst getName]/$pin"
  if {$name eq $::env(LATENCY_QUAD)} {
    set group quad_clk
  } elseif {$name eq $::env(LATENCY_SRAM)} {
    set group sram_clk
  } elseif {[string match *dlclkp* $name]} {
    set group clock_gates
  } elseif {[regexp {__(s?df|s?edf|dfx|dfr|dfs|dfb)} $name]} {
    set group top_flops
  } else {
    set group other
  }
  set arrival [get_property [get_pins $full] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "no clock arrival at $full"
  }
  dict lappend times $group $arrival
  dict lappend depths $group [dict get $stages $full]
}

set out [open $::env(LATENCY_OUTPUT) w]
puts $out [format "%-12s %6s %8s %8s %8s %7s %7s" group pins min_ns mean_ns max_ns stages_min stages_max]
foreach group $groups {
  set values [dict get $times $group]
  if {![llength $values]} continue
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set sorted [lsort -real $values]
  set levels [lsort -integer [dict get $depths $group]]
  puts $out [format "%-12s %6d %8.3f %8.3f %8.3f %7d %7d" $group [llength $values] \
    [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end] \
    [lindex $levels 0] [lindex $levels end]]
}
close $out
