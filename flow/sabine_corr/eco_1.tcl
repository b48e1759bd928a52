# LOAD
# The frozen top's routed database, its extraction as sign-off makes it, and the committed SDC on
# the built tree, with the slow corner for setup and both for hold.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
define_corners slow fast
foreach lib $::env(TOP_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(TOP_LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# PARTITION PIN ANTENNA MODELS
# As in the frozen flow's ECO: every partition input also gets its least gate area on met2 and
# met3, so that antenna repair charges the top's wires into it as sign-off does.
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
    }
  }
}

set ::clock_tree_built 1
set budgets [file join [file dirname [info script]] budgets.tcl]
proc read_constraints {} {
  read_sdc $::env(TOP_SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::budgets
}
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}

# scan_en and test_mode are constant in this mode, but sign-off holds their nets to the slew
# limit too, so limits are checked and repaired free of the case analysis.
proc free_scan_ports {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc count_misses {} {
  set misses [dict create setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min]]
  free_scan_ports
  dict set misses slew [sta::max_slew_violation_count]
  dict set misses capacitance [sta::max_capacitance_violation_count]
  dict set misses fanout [sta::max_fanout_violation_count]
  read_constraints
  return $misses
}

proc total_misses {misses} {
  return [tcl::mathop::+ {*}[dict values $misses]]
}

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
  report_worst_slack -max -digits 3 > $reports/eco1_${stage}_slack.txt
  report_tns -digits 3 >> $reports/eco1_${stage}_slack.txt
  report_worst_slack -min -digits 3 >> $reports/eco1_${stage}_slack.txt
  free_scan_ports
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/eco1_${stage}_electrical.txt
  read_constraints
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/eco1_${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/eco1_${stage}_hold_paths.txt
}

# SNAPSHOTS
# Each net as the pins that it joins and where their cells stand, to find what a step touched,
# and each routed net's wire as its length and number of entries, to find what the router redid.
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

proc net_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set wires [$net getName] [list [$wire getLength] [$wire count]] }
  }
  return $wires
}

proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} { continue }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Wires of nets whose pins changed are taken up, so that the incremental route routes them anew.
proc clear_changed {before} {
  set changed {}
  dict for {name shape} [net_shapes] {
    if {![dict exists $before $name] || [dict get $before $name] ne $shape} {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      dict set changed $name 1
    }
  }
  return $changed
}

set route_args [list -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1]
proc route_and_repair_antennas {stage} {
  detailed_route {*}$::route_args -output_drc $::env(REPORTS_DIR)/eco1_${stage}_drc.rpt
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$::route_args -output_drc $::env(REPORTS_DIR)/eco1_${stage}_drc.rpt
    incr rounds
  }
  if {[check_antennas]} { error "ECO 1: antenna violations remain after $rounds repairs" }
  return $rounds
}

# START
report_state start
set start_setup [sta::worst_slack_cmd max]
set start_hold [sta::worst_slack_cmd min]
set start_misses [count_misses]
set start_cells [logic_cells]
set start_wires [net_wires]
puts [format "ECO 1: start setup %.3f ns, hold %.3f ns, misses %s" [expr {$start_setup * 1e9}] \
  [expr {$start_hold * 1e9}] $start_misses]
set summary [open $reports/eco1_summary.txt w]
puts $summary [format "Start: worst setup slack %.3f ns, worst hold slack %.3f ns, misses %s" \
  [expr {$start_setup * 1e9}] [expr {$start_hold * 1e9}] $start_misses]

# Start cells keep their places and sizes: only the patch's cells and the repairs' new cells
# can move or change.
set ::held {}
proc hold_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name] || [dict exists $::held $name]} { continue }
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} { continue }
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    dict set ::held $name 1
  }
}

proc release_start_cells {} {
  dict for {name -} $::held {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { continue }
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
  }
  set ::held {}
}

# ROUTING LAYERS
# As the frozen flow's global route set them: clock nets on met4 and met5, and the layer
# adjustments of its pre-route hook. Without them the rerouted leaf nets of the new registers'
# clocks took met1 and met2.
set_global_routing_layer_adjustment met1-met5 0.2
set_routing_layers -clock $::env(ECO_CLOCK_LAYERS)
set_routing_layers -signal met1-met5
source [file join [file dirname [info script]] pre_global_route.tcl]

# LOGIC PATCH
# The new registers and the new logic of the changed registers, from the patched synthesis,
# and the sweep of the frozen logic that nothing reads any more (eco_patch.py).
remove_fillers
set before [net_shapes]
global_route -start_incremental
source $::env(ECO_EDITS)
global_connect
hold_start_cells
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
set changed [clear_changed $before]
global_route -end_incremental
set antenna_rounds [route_and_repair_antennas patch]
filler_placement $::env(FILL_CELLS)
global_connect
extract eco1_patch
report_state patch
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set misses [count_misses]
puts [format "ECO 1: after the patch setup %.3f ns, hold %.3f ns, misses %s, %d nets changed" \
  [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $misses [dict size $changed]]
puts $summary [format "Patch: %d nets with changed pins, %d antenna repairs, setup %.3f ns, hold %.3f ns, misses %s" \
  [dict size $changed] $antenna_rounds [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $misses]
set all_changed $changed

# REPAIR
# The new paths are repaired with the extraction of the patched layout, with new cells only.
# A round that leaves more misses than it found stops the ECO.
set round 0
while {$round < 3 && ($setup_slack < 0 || $hold_slack < 0 || [total_misses $misses] > 0)} {
  incr round
  set misses_before $misses
  remove_fillers
  set before [net_shapes]
  global_route -start_incremental
  free_scan_ports
  repair_design -slew_margin 15
  read_constraints
  repair_timing -setup -setup_margin 0.3 -skip_pin_swap
  repair_timing -hold -hold_margin 0.03
  free_scan_ports
  repair_design -slew_margin 15
  read_constraints
  hold_start_cells
  detailed_placement
  set changed [clear_changed $before]
  set all_changed [dict merge $all_changed $changed]
  global_route -end_incremental
  set antenna_rounds [route_and_repair_antennas round$round]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract eco1_round$round
  report_state round$round
  set setup_slack [sta::worst_slack_cmd max]
  set hold_slack [sta::worst_slack_cmd min]
  set misses [count_misses]
  puts [format "ECO 1 round %d: setup %.3f ns, hold %.3f ns, misses %s" $round \
    [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $misses]
  puts $summary [format "Round %d: %d nets with changed pins, %d antenna repairs, setup %.3f ns, hold %.3f ns, misses %s" \
    $round [dict size $changed] $antenna_rounds [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $misses]
  if {[total_misses $misses] > [total_misses $misses_before]} {
    close $summary
    write_db $results/eco1_failed.odb
    error "ECO 1 round $round left more misses than it found: $misses"
  }
}
release_start_cells

# CHANGES AGAINST THE START
set end_cells [logic_cells]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name cell} $end_cells {
  if {![dict exists $start_cells $name]} {
    lappend added "$name [lindex $cell 0]"
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$master ne [lindex $cell 0]} { lappend resized "$name $master [lindex $cell 0]" }
  if {$location ne [lindex $cell 1]} { lappend moved "$name $location [lindex $cell 1]" }
}
dict for {name cell} $start_cells {
  if {![dict exists $end_cells $name]} { lappend removed "$name [lindex $cell 0]" }
}
set rerouted {}
set redone {}
dict for {name wire} [net_wires] {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $wire} {
    if {[dict exists $all_changed $name]} {
      lappend rerouted $name
    } else {
      lappend redone $name
    }
  }
}
set changes [open $reports/eco1_changes.txt w]
foreach {title lines} [list Added $added Removed $removed Resized $resized Moved $moved \
    "Rerouted, pins changed" $rerouted "Rerouted by the router, pins unchanged" $redone] {
  puts $changes "$title ([llength $lines])"
  foreach line [lsort $lines] { puts $changes "  $line" }
}
close $changes
puts $summary [format "End: %d cells added, %d removed, %d resized, %d moved; %d nets rerouted, %d of them with pins unchanged" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] \
  [expr {[llength $rerouted] + [llength $redone]}] [llength $redone]]
puts $summary [format "End: worst setup slack %.3f ns, worst hold slack %.3f ns, misses %s" \
  [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $misses]
close $summary

if {$setup_slack < 0 || $hold_slack < 0 || [total_misses $misses] > 0} {
  write_db $results/eco1_failed.odb
  error [format "ECO 1 left setup %.3f ns, hold %.3f ns, misses %s" [expr {$setup_slack * 1e9}] \
    [expr {$hold_slack * 1e9}] $misses]
}
write_db $results/5_eco.odb
