# PIN PLACEMENT
# Lanes and the clock, reset and test pins face the top's north pins, the flush link and the
# configuration port face the link entry and the band to the south. Positions are shares of
# the edge, so the order holds whatever outline synthesis gives.
set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set ::pin_layer met2

proc bus_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> bus index]} {
      lappend names [list [expr {$index eq "" ? 0 : $index}] $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $names] { lindex $entry 1 }]
}

proc place_row {names y from to} {
  set count [llength $names]
  set step [expr {($to - $from) * $::die_width / max($count, 1)}]
  set x [expr {$from * $::die_width + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] -force_to_die_boundary
    dict set ::placed_pins $name 1
    set x [expr {$x + $step}]
  }
}

set ::placed_pins {}

# north edge, west to east
set lane_width [expr {[llength [bus_ports ev_data]] / 2}]
foreach lane {0 1} {
  set lane_pins($lane) [list "ev_valid\[$lane\]" "ev_ready\[$lane\]"]
  for {set bit 0} {$bit < $lane_width} {incr bit} {
    lappend lane_pins($lane) "ev_data\[[expr {$lane * $lane_width + $bit}]\]"
  }
}
set middle_pins {scan_in[0] scan_out[0] rst_n clk scan_en test_mode scan_out[1] scan_in[1]}
place_row $lane_pins(0) $die_height 0.08 0.44
place_row $middle_pins $die_height 0.46 0.54
place_row $lane_pins(1) $die_height 0.56 0.92

# south edge, west to east
set flush_pins [concat fl_valid fl_ready fl_final [bus_ports fl_beat] [bus_ports fl_zone] [bus_ports fl_data]]
set config_pins [concat cfg_valid cfg_write cfg_arm [bus_ports cfg_addr] [bus_ports cfg_wdata] \
  [bus_ports cfg_rdata] [bus_ports cfg_lane_error]]
place_row $flush_pins 0 0.08 0.44
place_row $config_pins 0 0.46 0.92

# A port that no row names would be left to the placer on any edge.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $::placed_pins [$bterm getName]]} {
    error "no pin position for port [$bterm getName]"
  }
}
