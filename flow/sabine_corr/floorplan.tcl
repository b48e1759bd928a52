proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap_down {value step {origin 0.0}} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc macros_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  lsort -command by_index $found
}

# Sort instances by the first number in their names (u_quad2, bank 5 of the generate loop).
proc by_index {a b} {
  regexp {(\d+)} [$a getName] -> first
  regexp {(\d+)} [$b getName] -> second
  expr {$first - $second}
}

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [microns [$die yMax]]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [microns [$core dx]]
set row_height 2.72
set site_width 0.46

set pin_strip 40.0
set partition_channel 40.0
set link_strip 139.1
set band_height 200.1 ;# 29 steps of the SRAM grid
set sram_grid 6.9
set short_row 14.0

# PARTITIONS
set quads [macros_of $::env(QUAD_MASTER)]
if {[llength $quads] != 4} { error "expected four partitions, found [llength $quads]" }
set quad_master [[lindex $quads 0] getMaster]
set quad_width [microns [$quad_master getWidth]]
set quad_height [microns [$quad_master getHeight]]
set quad_pitch [expr {$quad_width + $partition_channel}]
set quad_row [expr {4 * $quad_width + 3 * $partition_channel}]

# The partition row is centred, or put against the west core edge where centring would leave
# rows too short for a tap. Origins sit on the met4 pitch, so partition pins stay on the top's tracks.
set halo $::env(MACRO_ROWS_HALO_X)
set side [expr {($core_width - $quad_row) / 2 - $halo}]
if {$side >= $short_row} {
  set quad_left [snap_down [expr {$core_left + ($core_width - $quad_row) / 2}] 0.92]
} elseif {2 * $side + $halo >= $short_row} {
  set quad_left [expr {ceil($core_left / 0.92 - 1e-6) * 0.92}]
} else {
  error "outline leaves [format %.2f [expr {$core_width - $quad_row}]] um beside the partitions"
}
set quad_bottom [snap_down [expr {$die_top - $pin_strip - $quad_height}] $row_height $core_bottom]
set quad_step [snap_down $quad_pitch 0.92]
set quad_x {}
foreach inst $quads {
  set x [expr {$quad_left + [llength $quad_x] * $quad_step}]
  lappend quad_x $x
  place_macro -macro_name [$inst getName] -location [list $x $quad_bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# SRAM ROWS
# Port 0 faces the band in both rows, R0 above the band and MX below it. The columns spread over
# the core, so that the three gaps that everything between the partitions and the band must pass
# are as wide as the die allows. The outer columns keep a side strip for the control pins on their
# west and east edges.
set banks [macros_of $::env(SRAM_MASTER)]
if {[llength $banks] != 8} { error "expected eight SRAMs, found [llength $banks]" }
set sram_master [[lindex $banks 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set sram_side 24.0
set sram_gap [expr {($core_width - 2 * $sram_side - 4 * $sram_width) / 3}]
if {$sram_gap < 60.0} { error "SRAM gaps of [format %.2f $sram_gap] um, under 60 um" }

set row_a_bottom [snap_down [expr {$quad_bottom - $link_strip - $sram_height}] $sram_grid]
set row_b_top [expr {$row_a_bottom - $band_height}]
set row_b_bottom [expr {$row_b_top - $sram_height}]

# Row B's port 1 read registers need rows in the south strip. Rows in a strip under about 20 um
# between a macro and the core edge are cut away, so the strip keeps 20 um.
if {$row_b_bottom - $core_bottom < 20.0} {
  error [format "south strip of %.2f um has no rows for the port 1 read registers" [expr {$row_b_bottom - $core_bottom}]]
}

set sram_x {}
foreach column {0 1 2 3} {
  lappend sram_x [snap_down [expr {$core_left + $sram_side + $column * ($sram_width + $sram_gap)}] $site_width $core_left]
}
foreach inst $banks {
  regexp {(\d+)} [$inst getName] -> bank
  set column [expr {$bank % 4}]
  if {$bank < 4} {
    set location [list [lindex $sram_x $column] $row_a_bottom]
    set orientation R0
  } else {
    set location [list [lindex $sram_x $column] $row_b_bottom]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# SOFT BLOCKAGES
# Global placement keeps out of these boxes, which carry wires, and repair may still put
# buffers there.
proc soft_blockage {left bottom right top} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}

# SRAM gaps, over the height of both rows
set row_a_top [expr {$row_a_bottom + $sram_height}]
foreach column {0 1 2} {
  set left [expr {[lindex $sram_x $column] + $sram_width}]
  set right [lindex $sram_x [expr {$column + 1}]]
  soft_blockage $left $row_a_bottom $right $row_a_top
  soft_blockage $left $row_b_bottom $right $row_b_top
}

# The wires through the middle gap fan out along the link strip and the band at its mouths, where
# the centre logic crowds otherwise. Both mouths stay clear for 100 um on either side.
set mouth_left [expr {[lindex $sram_x 1] + $sram_width - 100.0}]
set mouth_right [expr {[lindex $sram_x 2] + 100.0}]
soft_blockage $mouth_left $row_b_top $mouth_right $row_a_bottom
soft_blockage $mouth_left $row_a_top $mouth_right $quad_bottom

# Partition channels. They carry every wire between the link strip and the pin strip, on met2
# and met4 alone, and their tracks are nearly all taken: the register port's 75 wires the east
# channel's, the readout's the spine's. Soft blockages kept global placement out, but repair
# put up to 250 buffers and cells of the link entries in them (top_t13p, top_t13x), whose pins
# and wires took the tracks; the router then took nets 2 mm round the partitions and the ECO's
# slew repair could not close. The channels are blocked for every cell. The upper half of the
# spine stays open for the readout skid buffer, which sits under its pins.
proc hard_blockage {left bottom right top} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}
set quad_top [expr {$quad_bottom + $quad_height}]
foreach column {0 1 2} {
  set left [expr {[lindex $quad_x $column] + $quad_width}]
  set right [lindex $quad_x [expr {$column + 1}]]
  set top [expr {$column == 1 ? $quad_bottom + $quad_height / 2 : $quad_top}]
  hard_blockage $left $quad_bottom $right $top
}

puts [format "partitions at y %.2f, x %s" $quad_bottom $quad_x]
puts [format "row A %.2f to %.2f, band %.2f to %.2f, row B %.2f to %.2f" \
  $row_a_bottom $row_a_top $row_b_top $row_a_bottom $row_b_bottom $row_b_top]
puts [format "SRAM columns at x %s, gap %.2f um" $sram_x [expr {[lindex $sram_x 1] - [lindex $sram_x 0] - $sram_width}]]

source [file join [file dirname [info script]] pins.tcl]
