set pin_layer [[ord::get_db_tech] findLayer met2]
set tracks [lsort -integer -unique [[$block findTrackGrid $pin_layer] getGridX]]
set pin_size {0.28 2.0}
set pin_pitch 1.84
set least_pitch 0.92

proc nearest_track {x tracks} {
  set target [expr {round($x * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $target} { set low $middle } else { set high $middle }
  }
  set best [lindex $tracks $low]
  if {abs([lindex $tracks $high] - $target) < abs($best - $target)} { set best [lindex $tracks $high] }
  microns $best
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# PARTITION PIN COLUMNS
# A lane pin of the top stands over the pin of its partition that it feeds, so each lane
# drops straight down the pin strip.
set lane_pins {}
foreach inst $quads x $quad_x {
  set column {}
  foreach mterm [[$inst getMaster] getMTerms] {
    set bbox [$mterm getBBox]
    if {[$bbox yMax] < [[$inst getMaster] getHeight]} continue
    dict set column [$mterm getName] [expr {$x + [microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]}]
  }
  lappend lane_pins $column
}

set groups {}
foreach quadrant {0 1 2 3} {
  set placed {}
  foreach lane [list [expr {2 * $quadrant}] [expr {2 * $quadrant + 1}]] {
    set local [expr {$lane % 2}]
    lappend placed "ev_valid\[$lane\]" "ev_valid\[$local\]" "ev_ready\[$lane\]" "ev_ready\[$local\]"
    for {set bit 0} {$bit < 24} {incr bit} {
      lappend placed "ev_data\[[expr {24 * $lane + $bit}]\]" "ev_data\[[expr {24 * $local + $bit}]\]"
    }
  }
  set located {}
  foreach {port partition_pin} $placed {
    if {![dict exists [lindex $lane_pins $quadrant] $partition_pin]} {
      error "u_quad$quadrant has no north pin $partition_pin"
    }
    dict set located $port [nearest_track [dict get [lindex $lane_pins $quadrant] $partition_pin] $tracks]
  }
  lappend groups $located
}

# CHANNEL GROUPS
set control [concat clk rst_n scan_en test_mode [bus scan_in 10] [bus scan_out 10]]
set readout [concat ro_valid ro_ready ro_last [bus ro_data 64]]
set register [concat reg_req reg_ack reg_we [bus reg_addr 8] [bus reg_wdata 32] [bus reg_rdata 32]]

# Each group is centred on its channel and spread at the preferred pitch, closing up to the least
# pitch where the lane pins on either side leave less room.
set order [list [lindex $groups 0]]
foreach names [list $control $readout $register] quadrant {0 1 2} {
  set center [expr {[lindex $quad_x $quadrant] + $quad_width + $partition_channel / 2}]
  set west [expr {[tcl::mathfunc::max {*}[dict values [lindex $groups $quadrant]]] + $least_pitch}]
  set east [expr {[tcl::mathfunc::min {*}[dict values [lindex $groups [expr {$quadrant + 1}]]]] - $least_pitch}]
  set count [llength $names]
  set pitch [expr {min($pin_pitch, ($east - $west) / ($count - 1))}]
  if {$pitch < $least_pitch} { error "[lindex $names 0] group needs [expr {($count - 1) * $least_pitch}] um, has [expr {$east - $west}]" }
  set start [expr {max($west, min($center - ($count - 1) * $pitch / 2, $east - ($count - 1) * $pitch))}]
  set located {}
  set previous -1
  foreach name $names {
    set x [nearest_track $start $tracks]
    if {$x <= $previous} { set x [nearest_track [expr {$previous + $least_pitch}] $tracks] }
    dict set located $name $x
    set previous $x
    set start [expr {$start + $pitch}]
  }
  lappend order $located [lindex $groups [expr {$quadrant + 1}]]
}

# NORTH EDGE
set count 0
set previous -1
foreach located $order {
  foreach {name x} [lsort -stride 2 -index 1 -real $located] {
    if {[$block findBTerm $name] eq "NULL"} { error "no port $name" }
    if {$x <= $previous} { error "pin $name at $x is out of order" }
    place_pin -pin_name $name -layer met2 -location [list $x $die_top] -pin_size $pin_size -force_to_die_boundary
    set previous $x
    incr count
  }
}
puts "placed $count pins on the north edge"
if {$count != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $count}] ports left without a pin"
}
