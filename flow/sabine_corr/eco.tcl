# LOAD
# The committed SDC on the built tree, with the slow corner for setup and both for hold.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
define_corners slow fast
foreach lib $::env(TOP_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(TOP_LIBS_FAST) { read_liberty -corner fast $lib }
read_db $results/5_route.odb
set ::clock_tree_built 1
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

# scan_en and test_mode are constant in this mode, but sign-off holds their nets to the slew
# limit too, so limits are checked and repaired free of the case analysis.
proc free_scan_ports {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc read_constraints {} {
  read_sdc $::env(TOP_SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc limit_misses {} {
  free_scan_ports
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  read_constraints
  return $count
}

# Repaired nets are extracted afresh for the report after the ECO.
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

# Repair leaves the tree's nets alone. A tree cell that drives a net over 85% of the slew limit
# is made one size larger, within its family.
proc repair_clock_slew {} {
  set sizes {clkbuf {1 2 4 8 16} clkinv {1 2 4 8 16} inv {1 2 4 6 8 12 16} buf {1 2 4 6 8 12 16}}
  set count 0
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
    if {$driver eq "" || $worst <= 0.85 * 0.5} { continue }
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*__(clkbuf|clkinv|inv|buf))_(\d+)$} $master -> stem family size]} { continue }
    set index [lsearch [dict get $sizes $family] $size]
    set next [lindex [dict get $sizes $family] [expr {$index + 1}]]
    if {$next eq ""} {
      puts [format "ECO: %s drives %s at %.3f ns and has no larger size" [$driver getName] [$net getName] $worst]
      continue
    }
    replace_cell [get_cells [$driver getName]] [get_lib_cells */${stem}_$next]
    puts [format "ECO: %s %s to %s_%s for %.3f ns on %s" [$driver getName] $master $family $next $worst [$net getName]]
    incr count
  }
  return $count
}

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

report_state before
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set limit_misses [limit_misses]
puts [format "ECO: setup %.3f ns, hold %.3f ns, %d limit misses" [expr {$setup_slack * 1e9}] \
  [expr {$hold_slack * 1e9}] $limit_misses]

# REPAIR
# A database that misses nothing goes on exactly as routed. Rerouted nets can come out longer
# in crowded gcells, so a round that leaves misses is followed by another, up to three.
set round 0
while {($setup_slack < 0 || $hold_slack < 0 || $limit_misses > 0) && $round < 3} {
  incr round
  set before [net_shapes]
  remove_fillers
  global_route -start_incremental
  # The repaired nets are routed anew, so repair aims 15% under the limit.
  free_scan_ports
  repair_design -slew_margin 15
  repair_clock_slew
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
  set touched 0
  dict for {name shape} [net_shapes] {
    if {![dict exists $before $name] || [dict get $before $name] ne $shape} {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      incr touched
    }
  }
  puts "ECO: $touched nets changed"
  global_route -end_incremental
  set route_args [list -output_drc $reports/5_4_eco_drc.rpt -bottom_routing_layer met1 \
    -top_routing_layer met5 -verbose 1]
  detailed_route {*}$route_args

  # Rerouted long nets can break the antenna rule again.
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract 5_4_eco_after
  report_state after

  set setup_slack [sta::worst_slack_cmd max]
  set hold_slack [sta::worst_slack_cmd min]
  set limit_misses [limit_misses]
  puts [format "ECO round %d: setup %.3f ns, hold %.3f ns, %d limit misses" $round \
    [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $limit_misses]
}

if {$setup_slack < 0 || $hold_slack < 0 || $limit_misses > 0} {
  error [format "ECO left setup %.3f ns, hold %.3f ns and %d limit misses after %d rounds" \
    [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $limit_misses $round]
}

write_db $results/5_eco.odb
