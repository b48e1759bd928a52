# TAPS AT THE CHANNEL ENDS
# A stage of its own after the ECO: it reads the ECO's database and writes 5_taps.odb.
set results $::env(RESULTS_DIR)
read_db $results/5_eco.odb
# The channel rows under the hard blockages were removed with their taps (tapcell.tcl). Taps
# alternate between neighbouring rows, so the short row pieces left beside a blockage lost the
# taps of the row next to them, and sign-off found 11 cells there 27.6 um from a tap
# (top_record_8). Each row piece between two partitions within two rows of a blockage's edge
# gets a tap at both ends and in its middle, in place of filler, or, where cells fill that
# place, in the row above or below it (top_record_11 left two cells 20.7 um from a tap).
set block [ord::get_db_block]
set tap_master ""
foreach inst [$block getInsts] {
  if {[string match TAP_* [$inst getName]]} { set tap_master [$inst getMaster]; break }
}
if {$tap_master eq ""} { error "no tap cell found to copy" }
set fills {}
foreach name $::env(FILL_CELLS) {
  set master [[ord::get_db] findMaster $name]
  dict set fills [expr {[$master getWidth] / [$tap_master getWidth]}] $master
}
set quads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(QUAD_MASTER)} {
    lappend quads [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set quads [lsort -integer -index 0 $quads]
set edges {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  lappend edges [[$blockage getBBox] yMin] [[$blockage getBBox] yMax]
}
proc fill_run {block fills x y orient sites} {
  foreach size [lsort -integer -decreasing [dict keys $fills]] {
    while {$sites >= $size} {
      set inst [odb::dbInst_create $block [dict get $fills $size] "FILLER_TAP_[incr ::tap_fills]"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[dict get $fills $size] getWidth]}]
      incr sites -$size
    }
  }
}
set ::tap_fills 0
set site_width [$tap_master getWidth]
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set inside 0
  for {set i 0} {$i < [llength $quads] - 1} {incr i} {
    if {[$box xMin] >= [lindex $quads $i 1] && [$box xMax] <= [lindex $quads [expr {$i + 1}] 0]} { set inside 1 }
  }
  if {!$inside} continue
  foreach edge $edges {
    if {abs([$box yMin] - $edge) <= 2 * [$box dy] || abs([$box yMax] - $edge) <= 2 * [$box dy]} {
      lappend pieces [list [$box xMin] [$box xMax] [$box yMin] [$box dy]]
      break
    }
  }
}
# Fillers of those rows and of the rows above and below them, by row
set fillers [dict create]
foreach inst [$block getInsts] {
  if {![string match *fill* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] fx fy
  foreach piece $pieces {
    lassign $piece left right y height
    if {abs($fy - $y) <= $height && $fx + [[$inst getMaster] getWidth] > $left && $fx < $right} {
      dict lappend fillers $fy $inst
      break
    }
  }
}
# Places near a wanted one along its row, nearest first; sign-off counts a tap in the cell's own
# row only (a tap in the row above left top_record_11's cells 27.6 um from one)
set shifts {0}
for {set n 1} {$n <= 20} {incr n} { lappend shifts $n -$n }
set added 0
set missed 0
set forced {}
foreach piece $pieces {
  lassign $piece left right row_y height
  set count [expr {($right - $left) / $site_width}]
  set piece_taps 0
  set places {}
  foreach shift $shifts {
    lappend places [list [expr {abs($shift) * $site_width}] $shift 0]
  }
  set places [lsort -integer -index 0 $places]
  foreach site [list 1 [expr {$count / 2}] [expr {$count - 2}]] {
    set placed 0
    foreach place $places {
      lassign $place cost shift dy
      set y [expr {$row_y + $dy}]
      set x [expr {$left + ($site + $shift) * $site_width}]
      if {$x < $left || $x + $site_width > $right} continue
      set row_fillers [expr {[dict exists $fillers $y] ? [dict get $fillers $y] : {}}]
      foreach inst $row_fillers {
        lassign [$inst getLocation] fx fy
        set fw [[$inst getMaster] getWidth]
        if {$x < $fx || $x + $site_width > $fx + $fw} continue
        set orient [$inst getOrient]
        dict set fillers $y [lsearch -all -inline -not -exact $row_fillers $inst]
        odb::dbInst_destroy $inst
        fill_run $block $fills $fx $y $orient [expr {($x - $fx) / $site_width}]
        set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_END_$added"]
        $tap setOrient $orient
        $tap setLocation $x $y
        $tap setPlacementStatus FIRM
        fill_run $block $fills [expr {$x + $site_width}] $y $orient [expr {($fx + $fw - $x - $site_width) / $site_width}]
        incr added
        incr piece_taps
        set placed 1
        break
      }
      if {$placed} break
    }
    if {!$placed} {
      incr missed
      lappend forced [list [expr {$left + $site * $site_width}] $row_y]
    }
  }
}
puts "$added taps put at the channel ends in place of filler; $missed wanted places had no filler within 20 sites"

# Where cells fill a wanted place, the tap goes there all the same and detailed placement makes
# room; the nets of the cells that it moved are routed again.
if {[llength $forced]} {
  global_route -start_incremental
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
  set index 0
  foreach place $forced {
    lassign $place x y
    set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_END_FORCED_$index"]
    set row_orient R0
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} { set row_orient [$row getOrient] }
    }
    $tap setOrient $row_orient
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
    incr index
  }
  source [file join [file dirname [info script]] padding.tcl]
  detailed_placement
  set moved 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_taps_drc.rpt -bottom_routing_layer met1 \
    -top_routing_layer met5 -verbose 1
  filler_placement $::env(FILL_CELLS)
  puts "[llength $forced] taps placed over cells: $moved cells moved, [dict size $nets] nets routed again"
}
check_placement -verbose

write_db $results/5_taps.odb
