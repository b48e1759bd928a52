# ANTENNAS
# A margin of 30% keeps nets that detailed routing lengthens inside the rule.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.txt

# GLOBAL ROUTE REPORTS
estimate_parasitics -global_routing
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 > $reports/5_1_grt_slack.txt
report_tns -digits 3 >> $reports/5_1_grt_slack.txt
report_worst_slack -min -digits 3 >> $reports/5_1_grt_slack.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $reports/5_1_grt_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/5_1_grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.txt
report_clock_latency -include_internal_latency -digits 3 > $reports/5_1_grt_latency.txt
report_design_area > $reports/5_1_grt_area.txt

# CLOCK LAYERS
# The clock nets' global routes by layer, before detailed routing: the upper levels, which drive
# only tree cells and are routed on met4 and met5, the leaves, and the nets under the trunk's rule
# (post_cts.tcl). scripts/clock_wire.py reads the same groups off the routed layout.
set groups [dict create upper {} leaf {} rule {}]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set upper 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
      set upper 0
    }
  }
  dict lappend groups [expr {$upper ? "upper" : "leaf"}] [$net getName]
  if {[$net getNonDefaultRule] ne "NULL"} { dict lappend groups rule [$net getName] }
}
set nets_file $reports/5_1_grt_clock_nets.txt
report_wire_length -net [concat [dict get $groups upper] [dict get $groups leaf]] -global_route -verbose \
  -file $nets_file
set reader [open $nets_file]
set header {}
set lengths [dict create]
foreach line [split [read $reader] "\n"] {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "tool"} { set header $words; continue }
  if {[llength $words] != [llength $header] || [llength $words] == 0} continue
  foreach name $header value $words { if {[string match *_wl $name]} { dict set lengths [lindex $words 1] $name $value } }
}
close $reader
set layers {met1 met2 met3 met4 met5}
set writer [open $reports/5_1_grt_clock_layers.txt w]
puts $writer [format "%-8s %5s %9s %9s %9s %9s %9s %9s" nets count "total mm" {*}[lmap layer $layers {format "%s mm" $layer}]]
foreach group {upper leaf rule} {
  set sums [dict create]
  foreach layer $layers { dict set sums $layer 0.0 }
  foreach name [dict get $groups $group] {
    if {![dict exists $lengths $name]} continue
    foreach layer $layers {
      if {[dict exists $lengths $name ${layer}_wl]} {
        dict set sums $layer [expr {[dict get $sums $layer] + [dict get $lengths $name ${layer}_wl] / 1000.0}]
      }
    }
  }
  set total [tcl::mathop::+ {*}[dict values $sums]]
  puts $writer [format "%-8s %5d %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f" $group [llength [dict get $groups $group]] $total \
    {*}[lmap layer $layers {dict get $sums $layer}]]
}
close $writer
