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

set pin_strip 20.0
set partition_channel 40.0
set link_strip 60.0
set band_height 151.8 ;# 22 steps of the SRAM grid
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
# Port 0 faces the band in both rows, R0 above the band and MX below it. The columns keep at
# least 60 um apart with the middle gap under the spine. Where the partition pitch allows, each
# column is centred under its partition, so every gap lies under a partition channel.
set banks [macros_of $::env(SRAM_MASTER)]
if {[llength $banks] != 8} { error "expected eight SRAMs, found [llength $banks]" }
set sram_master [[lindex $banks 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set sram_pitch [expr {ceil(max($quad_pitch, $sram_width + 60.0) / $site_width - 1e-6) * $site_width}]
set spine [expr {([lindex $quad_x 1] + $quad_width + [lindex $quad_x 2]) / 2}]

set row_a_bottom [snap_down [expr {$quad_bottom - $link_strip - $sram_height}] $sram_grid]
set row_b_top [expr {$row_a_bottom - $band_height}]
set row_b_bottom [expr {$row_b_top - $sram_height}]

# A strip too narrow for a tapped row is given up, and row B sits on the core edge.
if {$row_b_bottom - $core_bottom < $short_row} {
  set row_b_bottom $core_bottom
  set row_b_top [expr {$row_b_bottom + $sram_height}]
}

set sram_x {}
set first [snap_down [expr {$spine - 2 * $sram_pitch + ($sram_pitch - $sram_width) / 2}] $site_width $core_left]
foreach column {0 1 2 3} {
  lappend sram_x [expr {$first + $column * $sram_pitch}]
}
if {[lindex $sram_x 0] < $core_left || [lindex $sram_x 3] + $sram_width > $core_left + $core_width} {
  error "SRAM rows need [expr {4 * $sram_pitch}] um, wider than the core"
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

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the gaps between SRAM columns, which carry the
# wires between the band and the link strip. Buffers may still be legalized there.
set row_a_top [expr {$row_a_bottom + $sram_height}]
foreach column {0 1 2} {
  set left [expr {[lindex $sram_x $column] + $sram_width}]
  set right [lindex $sram_x [expr {$column + 1}]]
  foreach {bottom top} [list $row_a_bottom $row_a_top $row_b_bottom $row_b_top] {
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
  }
}

puts [format "partitions at y %.2f, x %s" $quad_bottom $quad_x]
puts [format "row A %.2f to %.2f, band %.2f to %.2f, row B %.2f to %.2f" \
  $row_a_bottom $row_a_top $row_b_top $row_a_bottom $row_b_bottom $row_b_top]
puts [format "SRAM columns at x %s, gap %.2f um" $sram_x [expr {[lindex $sram_x 1] - [lindex $sram_x 0] - $sram_width}]]

source [file join [file dirname [info script]] pins.tcl]
