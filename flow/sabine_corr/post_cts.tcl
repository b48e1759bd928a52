# TRUNK RULE
# The tree builder gives the upper half of its levels a rule of its own, with twice the on-track
# spacing on every layer. On met5 that is 3.6 um, which the straps leave only in a gap with no
# other wire, so those nets ran on met3 instead. They take the trunk's rule here: twice the least
# spacing on met1 to met4, and on met5 the least spacing, under which a rule wire fits on either
# of the two met5 tracks of a strap gap beside one other wire (doc/floorplan.rst, Clock tree).
# On met2 and met4 twice the spacing is still within the gap between neighbouring tracks, so the
# rule costs tracks only on met1 and met3. The nets keep the levels that the tree builder chose,
# so any netlist's tree gets the rule.
set block [ord::get_db_block]
create_ndr -name CLK_TRUNK -spacing {met1 0.28 met2 0.28 met3 0.6 met4 0.6 met5 1.6} -width *1
set trunk_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] eq "CLK_TRUNK"} continue
  if {[$net getSigType] ne "CLOCK"} { error "net [$net getName] has the rule [$rule getName] but is no clock net" }
  assign_ndr -ndr CLK_TRUNK -net [$net getName]
  incr trunk_nets
}
if {$trunk_nets == 0} { error "the tree builder put no non-default rule on the clock tree" }
puts "CLK_TRUNK rule on $trunk_nets clock nets"

# PORT BUDGETS ON THE TREE
# The budgets count from the mean clock arrival, which exists only now. SDC_FILE is unset by
# this stage, so the path comes under a name of our own.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
set budgets [file join [file dirname [info script]] budgets.tcl]

# PARTITION CLOCK PINS
# The event lanes have no register in the top, so the partitions' ingress registers are port
# registers of the block, and the tree reaches them up to 0.65 ns before the top's own. Each clk
# pin gets a buffer of its own in the pin strip, sized for the added delay that QUAD_CLOCK_DELAY
# gives its instance at ss_100C_1v60. Hold repair below then covers the lanes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 \
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 \
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
set delay_log [open $reports/4_cts_partition_clock.txt w]
foreach {instance delay} $::env(QUAD_CLOCK_DELAY) {
  set pin [get_pins $instance/clk]
  set before [get_property $pin arrival_max_rise]
  set box [[[$block findInst $instance] findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + 8.0}]
  set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin -location [list $x $y] \
    -buffer_name ${instance}_clk -net_name ${instance}_clk]
  set best ""
  foreach cell $delay_cells {
    replace_cell $buffer $cell
    estimate_parasitics -placement
    set added [expr {[get_property $pin arrival_max_rise] - $before}]
    if {$best eq "" || abs($added - $delay) < abs([lindex $best 1] - $delay)} {
      set best [list $cell $added]
    }
  }
  replace_cell $buffer [lindex $best 0]
  puts $delay_log [format "%s/clk %.3f ns, %s adds %.3f ns against %.3f" $instance $before {*}$best $delay]

  # Where the best single cell falls short by more than 0.15 ns, a second cell goes in front of
  # it, of the size that brings the sum nearest the aim.
  if {$delay - [lindex $best 1] > 0.15} {
    set first_pin [get_pins [get_full_name $buffer]/A]
    set second [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $first_pin \
      -location [list $x [expr {$y + 3.0}]] -buffer_name ${instance}_clk_pre -net_name ${instance}_clk_pre]
    set pair ""
    foreach cell $delay_cells {
      replace_cell $second $cell
      estimate_parasitics -placement
      set added [expr {[get_property $pin arrival_max_rise] - $before}]
      if {$pair eq "" || abs($added - $delay) < abs([lindex $pair 1] - $delay)} {
        set pair [list $cell $added]
      }
    }
    replace_cell $second [lindex $pair 0]
    set_dont_touch $second
    puts $delay_log [format "%s/clk with %s in front adds %.3f ns" $instance {*}$pair]
  }
  set_dont_touch $buffer
}
close $delay_log

# CLOCK GATE PINS
# The tree builder clocks a gate well ahead of its registers, from an upper level whose long
# wires gave a bank gate up to 233 ps of slew at tt_025C_1v80, against 150 ps. Each gate's CLK pin
# gets a clkbuf_2 of its own beside it once the tree is built. It adds about 0.1 ns behind the
# gate, which the repair below covers.
set gate_log [open $reports/4_cts_gate_clock.txt w]
foreach gate [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp* [[$gate getMaster] getName]]} { continue }
  set pin [get_pins [$gate getName]/CLK]
  set before [get_property $pin slew_max_rise]
  set box [[$gate findITerm CLK] getBBox]
  regsub -all {[^A-Za-z0-9_]+} [$gate getName] _ name
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $pin \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name ${name}_clk -net_name ${name}_clk]
  set_dont_touch $buffer
  estimate_parasitics -placement
  puts $gate_log [format "%s/CLK slew %.3f ns before, %.3f ns after" [$gate getName] $before \
    [get_property $pin slew_max_rise]]
}
close $gate_log

# CLOCK NETS ACROSS SRAM ROW A
# The tree builder prices its nets as straight wires, but only met5 crosses an SRAM, and there
# the straps and held nets leave little room, so a net with pins on both sides of row A is
# routed around the SRAMs through a column gap. One such net ran 1,563 um for 538 um of distance
# and ended at 0.533 ns of slew, with its driver at the largest size. A net whose way round
# through the nearest gap exceeds 1,000 um gets a clkbuf_8 in that gap, at the row's middle, to
# drive its loads on the far side. Only nets of the free tree below the trunk get one.
set rams [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER) || [$inst getOrient] ne "R0"} { continue }
  set box [$inst getBBox]
  list [$inst getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}]]
set row_bottom [lindex $rams 0 3]
set row_top [lindex $rams 0 4]
set row_middle [expr {($row_bottom + $row_top) / 2}]
set gaps {}
for {set column 0} {$column < [llength $rams] - 1} {incr column} {
  lappend gaps [expr {([lindex $rams $column 2] + [lindex $rams [expr {$column + 1}] 1]) / 2}]
}
set gap_log [open $reports/4_cts_gap_buffers.txt w]
set gap_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { continue }

  # Only the free tree: a gate's subtree serves registers that are placed on both sides of the row
  # on purpose, such as the bank pipelines' read registers, and a buffer there made them late.
  set upstream [$driver getInst]
  set gated 0
  while {$upstream ne ""} {
    if {[string match *sdlclkp* [[$upstream getMaster] getName]]} {
      set gated 1
      break
    }
    set next ""
    foreach iterm [$upstream getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach source [[$iterm getNet] getITerms] {
          if {[$source isOutputSignal]} { set next [$source getInst] }
        }
      }
    }
    set upstream $next
  }
  if {$gated} { continue }
  # Nor the trunk: its nets carry CLK_TRUNK, run on met4 and met5, and cross an SRAM on met5. A
  # gap buffer on a level 2 and a level 4 net delayed the clock of three partitions and half the
  # top's flops by 0.34 to 0.62 ns (top_record_8).
  if {[$net getNonDefaultRule] ne "NULL"} { continue }
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set above [expr {$driver_y > $row_middle}]
  set far {}
  set far_x 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($y > $row_middle) != $above && $x > [lindex $rams 0 1] && $x < [lindex $rams end 2]} {
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set far_x [expr {$far_x + $x}]
    }
  }
  if {![llength $far]} { continue }
  set far_x [expr {$far_x / [llength $far]}]
  set way ""
  foreach candidate $gaps {
    set length [expr {(abs($candidate - $driver_x) + abs($candidate - $far_x) + ($row_top - $row_bottom)) / double($dbu)}]
    if {$way eq "" || $length < $way} {
      set way $length
      set gap $candidate
    }
  }
  if {$way <= 1000.0} { continue }
  # Loads that are held cells (a gate's own clock buffer) are freed for the insertion only, since
  # a buffer cannot go before a held cell's pin.
  set held {}
  foreach pin $far {
    set load [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$load ne "NULL" && [$load isDoNotTouch]} {
      lappend held $load
      $load setDoNotTouch 0
    }
  }
  set name "clock_gap_$gap_buffers"
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins $far] \
    -location [list [expr {double($gap) / $dbu}] [expr {double($row_middle) / $dbu}]] \
    -buffer_name $name -net_name $name]
  set_dont_touch $buffer
  foreach load $held { $load setDoNotTouch 1 }
  puts $gap_log [format "%s: %d loads across row A, %.0f um round the SRAMs, %s in the gap at x %.1f" \
    [$net getName] [llength $far] $way [get_full_name $buffer] [expr {double($gap) / $dbu}]]
  incr gap_buffers
}
puts $gap_log "$gap_buffers buffers"
close $gap_log
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 3 > $reports/4_cts_latency.txt
report_clock_skew -setup -digits 3 > $reports/4_cts_skew.txt
report_clock_skew -hold -digits 3 >> $reports/4_cts_skew.txt
report_worst_slack -max -digits 3 > $reports/4_cts_slack_before.txt
report_worst_slack -min -digits 3 >> $reports/4_cts_slack_before.txt

# REPAIR
# scan_en and test_mode are constant in this mode, so repair would leave their nets as they are,
# but sign-off holds those nets to the slew limit too. They are repaired free of the case
# analysis, which the SDC then sets again. Setup is repaired at ss_100C_1v60 and hold at both
# corners, with the margins of config.mk (TREE_HOLD_SLACK_MARGIN for hold).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source $budgets
set stage_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TREE_HOLD_SLACK_MARGIN)
repair_timing_helper
set ::env(HOLD_SLACK_MARGIN) $stage_margin
detailed_placement
check_placement -verbose

# TREE REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/4_cts_slack.txt
report_tns -digits 3 >> $reports/4_cts_slack.txt
report_worst_slack -min -digits 3 >> $reports/4_cts_slack.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $reports/4_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $reports/4_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
report_design_area > $reports/4_cts_area.txt
