# LOAD
# The committed SDC on the built tree, with the slow corner for setup and both for hold.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
define_corners slow fast
read_liberty -corner slow $::env(QUAD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $::env(QUAD_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(QUAD_SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
# Setup is read with the kit's maximum RC and hold at the fast corner with its minimum, as
# sign-off reads them. Timing sees an extraction only once it is read back as SPEF.
proc extract {name} {
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $::env(QUAD_RCX_DIR)/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(RESULTS_DIR)/${name}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}
extract 5_4_eco_before

# REPORTS
proc report_state {stage} {
  set reports $::env(REPORTS_DIR)
  report_worst_slack -max -digits 3 > $reports/5_4_eco_${stage}_slack.txt
  report_tns -digits 3 >> $reports/5_4_eco_${stage}_slack.txt
  report_worst_slack -min -digits 3 >> $reports/5_4_eco_${stage}_slack.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/5_4_eco_${stage}_electrical.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/5_4_eco_${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/5_4_eco_${stage}_hold_paths.txt
}

# Each net as the pins it joins and where their cells stand, to find what a repair touched.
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
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "ECO: setup [format %.3f [expr {$setup_slack * 1e9}]] ns, hold [format %.3f [expr {$hold_slack * 1e9}]] ns,\
  $limit_misses limit misses"

# REPAIR
# Only a database that misses something is touched, so a clean one goes on exactly as routed.
if {$setup_slack < 0 || $hold_slack < 0 || $limit_misses > 0} {
  set before [net_shapes]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap
  repair_timing -hold -hold_margin 0.05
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
    -top_routing_layer met4 -verbose 1]
  detailed_route {*}$route_args

  # Rerouted long nets can break the antenna rule again.
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  global_connect
  check_placement
  extract 5_4_eco_after
  report_state after
}

write_db $results/5_eco.odb
