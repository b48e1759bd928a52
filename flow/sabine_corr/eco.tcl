# LOAD
# The committed SDC on the built tree, with the slow corner for setup and both for hold.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
define_corners slow fast
foreach lib $::env(TOP_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(TOP_LIBS_FAST) { read_liberty -corner fast $lib }
read_db $results/5_route.odb

# PARTITION PIN ANTENNA MODELS
# The partition's abstract gives most input pins their gate area on met4 alone, so the layout
# tool's antenna check skipped the top's met2 and met3 wire into them. Sign-off charges that wire
# to the pin's gates, and on top_record_9 failed u_quad3/scan_in[0] at a met3 side-area ratio of
# 619 against 400. Here every such pin also gets its least gate area on met2 and met3, so the
# ECO's antenna repair sees those wires as sign-off does.
set antenna_pins 0
foreach mterm [[[ord::get_db] findMaster $::env(QUAD_MASTER)] getMTerms] {
  if {[$mterm getIoType] ne "INPUT"} continue
  set model [$mterm getDefaultAntennaModel]
  if {$model eq "NULL"} continue
  set entries [$model getGateArea]
  if {![llength $entries]} continue
  set layers {}
  set least ""
  foreach entry $entries {
    lassign $entry area layer
    lappend layers [$layer getName]
    if {$least eq "" || $area < $least} { set least $area }
  }
  foreach name {met2 met3} {
    if {[lsearch -exact $layers $name] < 0} {
      $model addGateAreaEntry $least [[[ord::get_db] getTech] findLayer $name]
      incr antenna_pins
    }
  }
}
puts "ECO: gate areas added on met2 and met3 to $antenna_pins partition pin models"
set ::clock_tree_built 1
set budgets [file join [file dirname [info script]] budgets.tcl]
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The routed database comes with an extraction made as sign-off makes it (extract.tcl), setup
# read with the kit's maximum RC and hold at the fast corner with its minimum. The layout tool's
# own extraction read up to a fifth less wire capacitance on long nets in the band, which hid
# slew misses until sign-off.
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_4_eco_before_$corner.spef
}
source $budgets

# TIMING STATE
# scan_en and test_mode are constant in this mode, but sign-off holds their nets to the slew
# limit too, so limits are checked and repaired free of the case analysis.
proc free_scan_ports {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc read_constraints {} {
  read_sdc $::env(TOP_SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::budgets
}

# Clock nets over 85% of the slew limit, as net, driving cell ("" for the port) and worst slew
proc clock_slew_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$worst > 0.85 * 0.5} { lappend nets [list $net $driver $worst] }
  }
  return $nets
}

proc count_misses {} {
  set misses [dict create setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min]]
  free_scan_ports
  dict set misses slew [sta::max_slew_violation_count]
  dict set misses capacitance [sta::max_capacitance_violation_count]
  dict set misses fanout [sta::max_fanout_violation_count]
  read_constraints
  dict set misses clock_slew [llength [clock_slew_nets]]
  return $misses
}

# Misses that sign-off counts, all kinds but the clock nets' 85% mark
proc signoff_misses {misses} {
  return [expr {[dict get $misses setup] + [dict get $misses hold] + [dict get $misses slew] \
    + [dict get $misses capacitance] + [dict get $misses fanout]}]
}

# Repaired nets are extracted afresh for the report after each round.
proc extract {name} {
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $::env(TOP_RCX_DIR)/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(RESULTS_DIR)/${name}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}

proc report_state {stage} {
  set reports $::env(REPORTS_DIR)
  report_worst_slack -max -digits 3 > $reports/5_4_eco_${stage}_slack.txt
  report_tns -digits 3 >> $reports/5_4_eco_${stage}_slack.txt
  report_worst_slack -min -digits 3 >> $reports/5_4_eco_${stage}_slack.txt
  free_scan_ports
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/5_4_eco_${stage}_electrical.txt
  read_constraints
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/5_4_eco_${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/5_4_eco_${stage}_hold_paths.txt
}

# TREE CELLS
# Repair leaves the tree's nets alone. A tree cell that drives a net over 85% of the slew limit
# is made one size larger, within its family, once over all rounds. Returns the next master, or
# an empty master and the reason why the driver stays.
set tree_sizes {clkbuf {1 2 4 8 16} clkinv {1 2 4 8 16} inv {1 2 4 6 8 12 16} buf {1 2 4 6 8 12 16}}
set sized [dict create]
proc next_size {driver} {
  if {$driver eq ""} { return {"" "driven by the port"} }
  if {[dict exists $::sized [$driver getName]]} {
    return [list "" "sized in round [dict get $::sized [$driver getName] round]"]
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^(.*__(clkbuf|clkinv|inv|buf))_(\d+)$} $master -> stem family size]} {
    return {"" "other family"}
  }
  set steps [dict get $::tree_sizes $family]
  set index [lsearch $steps $size]
  if {$index < 0} { return {"" "size not in its family's steps"} }
  set next [lindex $steps [expr {$index + 1}]]
  if {$next eq ""} { return {"" "at its largest size"} }
  return [list ${stem}_$next ""]
}

# Clock pins below a tree cell, through buffers, inverters and the bank clock gates
proc tree_sinks {inst} {
  set sinks {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      set outputs {}
      foreach other [$load getITerms] {
        set next [$other getNet]
        if {[$other isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} {
          lappend outputs $next
        }
      }
      if {[llength $outputs]} {
        lappend queue {*}$outputs
      } else {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Late arrival as count, minimum, maximum and mean in ns. Both corners are loaded, and the
# latest arrival of the two is always that of ss_100C_1v60.
proc sink_latency {sinks} {
  set arrivals {}
  foreach sink $sinks {
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      error "ECO: no clock arrival at $sink"
    }
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} { return {0 - - -} }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [llength $arrivals] [format %.3f [tcl::mathfunc::min {*}$arrivals]] \
    [format %.3f [tcl::mathfunc::max {*}$arrivals]] [format %.3f $mean]]
}

# SNAPSHOTS
# Each net as the pins that it joins and where their cells stand, to find what a repair touched.
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [[$inst getMaster] getName] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Each routed net's wire as its length and number of entries, to find what the router redid
proc net_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set wires [$net getName] [list [$wire getLength] [$wire count]] }
  }
  return $wires
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# START
report_state before
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set misses [count_misses]
puts [format "ECO: setup %.3f ns, hold %.3f ns, misses %s" [expr {$setup_slack * 1e9}] \
  [expr {$hold_slack * 1e9}] $misses]

set kinds {setup hold slew capacitance fanout clock_slew}
set summary [open $reports/5_4_eco_rounds.txt w]
puts $summary [format "Before the ECO: worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}]]
puts $summary "Clock slew counts clock nets over 85% of the 0.5 ns slew limit."
flush $summary

# REPAIR
# A database that misses nothing goes on exactly as routed. Rerouted nets can come out longer
# in crowded gcells, so a round that leaves misses is followed by another, up to four. A round
# that leaves more misses than it found stops the ECO. On the release 1.3 layout the third round
# cleared the last three slew misses, and its reroute left one SRAM output 1 fF over its 0.03 pF
# limit (top_t13h3).
set round 0
while {$round < 4} {
  set clock_nets [clock_slew_nets]
  set sizable 0
  foreach entry $clock_nets {
    if {[lindex [next_size [lindex $entry 1]] 0] ne ""} { incr sizable }
  }
  if {$setup_slack >= 0 && $hold_slack >= 0 && [signoff_misses $misses] == 0 && $sizable == 0} {
    break
  }
  incr round
  set misses_before $misses
  set setup_before $setup_slack
  set hold_before $hold_slack
  set before [net_shapes]
  set wires_before [net_wires]
  remove_fillers
  set masters_before [cell_masters]
  global_route -start_incremental

  # Tree cells first, so that their sinks' latency is read on the round's own extraction. Every
  # latency is read before any cell changes, since two sized cells can share sinks.
  set clock_report [open $reports/5_4_eco_round${round}_clock.txt w]
  puts $clock_report "Clock nets over 85% of the slew limit at the start of round $round"
  set round_sized {}
  foreach entry $clock_nets {
    lassign $entry net driver slew
    lassign [next_size $driver] next reason
    if {$driver eq ""} {
      set driver_text "port"
    } else {
      set driver_text "[$driver getName] ([[$driver getMaster] getName])"
    }
    if {$next eq ""} {
      set line [format "%s at %.3f ns, driver %s not sized: %s" [$net getName] $slew \
        $driver_text $reason]
      puts "ECO: $line"
      puts $clock_report $line
      continue
    }
    set name [$driver getName]
    set sinks [tree_sinks $driver]
    dict set sized $name [dict create round $round from [[$driver getMaster] getName] to $next \
      net [$net getName] slew $slew sinks $sinks before [sink_latency $sinks]]
    set line [format "%s at %.3f ns, driver %s sized to %s" [$net getName] $slew $driver_text $next]
    puts "ECO: $line"
    puts $clock_report $line
    lappend round_sized $name
  }
  foreach name $round_sized {
    replace_cell [get_cells $name] [get_lib_cells */[dict get $sized $name to]]
  }
  if {![llength $clock_nets]} { puts $clock_report "None" }

  # The repaired nets are routed anew, so repair aims 15% under the limit.
  free_scan_ports
  repair_design -slew_margin 15
  read_constraints
  repair_timing -setup -setup_margin 0.03 -skip_pin_swap
  repair_timing -hold -hold_margin 0.03

  # Hold repair puts small buffers on output ports, which then break the slew limit at the pin.
  # A second pass of repair sizes them up.
  free_scan_ports
  repair_design -slew_margin 15
  read_constraints
  source [file join [file dirname [info script]] padding.tcl]
  detailed_placement
  set changed {}
  dict for {name shape} [net_shapes] {
    if {![dict exists $before $name] || [dict get $before $name] ne $shape} {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      dict set changed $name 1
    }
  }
  puts "ECO: [dict size $changed] nets changed"
  global_route -end_incremental
  set route_args [list -output_drc $reports/5_4_eco_round${round}_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1]
  detailed_route {*}$route_args

  # Rerouted long nets can break the antenna rule again.
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }

  # Cells and nets that the round changed
  set masters_after [cell_masters]
  set added {}
  set resized {}
  set removed {}
  dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
      lappend added "$name $master"
    } elseif {[dict get $masters_before $name] ne $master} {
      lappend resized "$name [dict get $masters_before $name] $master"
    }
  }
  dict for {name master} $masters_before {
    if {![dict exists $masters_after $name]} { lappend removed "$name $master" }
  }
  set cell_report [open $reports/5_4_eco_round${round}_cells.txt w]
  foreach {title lines} [list Added $added Resized $resized Removed $removed] {
    puts $cell_report "$title ([llength $lines])"
    foreach line $lines { puts $cell_report "  $line" }
  }
  close $cell_report

  # The router also takes up wires of nets whose pins did not change, so those count as
  # rerouted too.
  set moved {}
  dict for {name wire} [net_wires] {
    if {[dict exists $changed $name]} { continue }
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
      lappend moved $name
    }
  }
  set net_report [open $reports/5_4_eco_round${round}_nets.txt w]
  puts $net_report "Pins changed, wires routed anew ([dict size $changed])"
  foreach name [dict keys $changed] { puts $net_report "  $name" }
  puts $net_report "Pins unchanged, wires redone by the router ([llength $moved])"
  foreach name $moved { puts $net_report "  $name" }
  close $net_report

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract 5_4_eco_after
  report_state round$round

  set setup_slack [sta::worst_slack_cmd max]
  set hold_slack [sta::worst_slack_cmd min]
  set misses [count_misses]
  puts [format "ECO round %d: setup %.3f ns, hold %.3f ns, misses %s" $round \
    [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $misses]

  # Latency below the sized tree cells
  puts $clock_report "\nLate clock arrival at ss_100C_1v60 below the sized cells, ns"
  if {[llength $round_sized]} {
    puts $clock_report [format "%-28s %-28s %6s %23s %23s" "" "" "" "Before" "After"]
    puts $clock_report [format "%-28s %-28s %6s %7s %7s %7s %7s %7s %7s" Cell Net Sinks \
      Min Max Mean Min Max Mean]
  } else {
    puts $clock_report "None sized"
  }
  foreach name $round_sized {
    dict set sized $name after [sink_latency [dict get $sized $name sinks]]
    lassign [dict get $sized $name before] count low high mean
    lassign [dict get $sized $name after] - low_after high_after mean_after
    puts $clock_report [format "%-28s %-28s %6s %7s %7s %7s %7s %7s %7s" $name \
      [dict get $sized $name net] $count $low $high $mean $low_after $high_after $mean_after]
  }
  puts $clock_report "\nClock nets over 85% of the slew limit after round $round"
  set clock_nets_after [clock_slew_nets]
  foreach entry $clock_nets_after {
    lassign $entry net driver slew
    puts $clock_report [format "%s at %.3f ns" [$net getName] $slew]
  }
  if {![llength $clock_nets_after]} { puts $clock_report "None" }
  close $clock_report

  # ROUND SUMMARY
  puts $summary "\nRound $round"
  puts $summary [format "%-12s %7s %7s" Misses Before After]
  foreach kind $kinds {
    puts $summary [format "%-12s %7d %7d" [string map {_ " "} $kind] \
      [dict get $misses_before $kind] [dict get $misses $kind]]
  }
  puts $summary [format "Worst setup slack %.3f to %.3f ns, worst hold slack %.3f to %.3f ns" \
    [expr {$setup_before * 1e9}] [expr {$setup_slack * 1e9}] [expr {$hold_before * 1e9}] \
    [expr {$hold_slack * 1e9}]]
  puts $summary [format "Cells: %d added, %d resized, %d removed (5_4_eco_round%d_cells.txt)" \
    [llength $added] [llength $resized] [llength $removed] $round]
  puts $summary [format "Nets rerouted: %d, %d with changed pins and %d redone by the router\
    (5_4_eco_round%d_nets.txt)" [expr {[dict size $changed] + [llength $moved]}] \
    [dict size $changed] [llength $moved] $round]
  puts $summary "Antenna repairs: $antenna_rounds"
  if {[llength $round_sized]} {
    puts $summary "Tree cells sized, with the late arrival of their sinks at ss_100C_1v60 in ns:"
    foreach name $round_sized {
      set cell [dict get $sized $name]
      lassign [dict get $cell before] count low high mean
      lassign [dict get $cell after] - low_after high_after mean_after
      puts $summary [format "  %s %s to %s, %s at %.3f ns, %d sinks, %s to %s (mean %s) before,\
        %s to %s (mean %s) after" $name [regsub {^.*__} [dict get $cell from] {}] \
        [regsub {^.*__} [dict get $cell to] {}] [dict get $cell net] [dict get $cell slew] \
        $count $low $high $mean $low_after $high_after $mean_after]
    }
  } else {
    puts $summary "Tree cells sized: none"
  }
  set unsized [expr {[llength $clock_nets] - [llength $round_sized]}]
  puts $summary "Clock nets over 85% left unsized: $unsized (5_4_eco_round${round}_clock.txt)"
  flush $summary

  set total_before [tcl::mathop::+ {*}[dict values $misses_before]]
  set total_after [tcl::mathop::+ {*}[dict values $misses]]
  if {$total_after > $total_before} {
    puts $summary "\nStopped: round $round left $total_after misses, more than the $total_before before it."
    close $summary
    write_db $results/5_eco_failed.odb
    error "ECO round $round left $total_after misses, more than the $total_before before it"
  }
}

# ANTENNAS
# A last antenna pass on the database as the rounds left it, also where no round ran.
set antenna_final 0
while {[check_antennas] && $antenna_final < 3} {
  repair_antennas
  detailed_route -output_drc $reports/5_4_eco_antenna_drc.rpt -bottom_routing_layer met1 \
    -top_routing_layer met5 -verbose 1
  incr antenna_final
}
if {[check_antennas]} { error "antenna violations remain after $antenna_final repairs" }
puts "ECO: antenna repairs after the rounds: $antenna_final"

# CLOSE
# Clock nets over 85% whose driver cannot be sized are in the log and the round's report, and
# sign-off's own slew check judges them.
set sizable 0
foreach entry [clock_slew_nets] {
  if {[lindex [next_size [lindex $entry 1]] 0] ne ""} { incr sizable }
}
if {$setup_slack < 0 || $hold_slack < 0 || [signoff_misses $misses] > 0 || $sizable > 0} {
  puts $summary "\nStopped: misses remain after round $round: $misses"
  close $summary
  # Kept for reading the misses; the stage fails all the same.
  write_db $results/5_eco_failed.odb
  error [format "ECO left setup %.3f ns, hold %.3f ns, misses %s after %d rounds" \
    [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $misses $round]
}
if {$round == 0} {
  puts $summary "\nNo round: the routed database misses nothing."
}
close $summary

write_db $results/5_eco.odb
