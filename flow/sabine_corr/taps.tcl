# TAPS AT THE CHANNEL ENDS
# A stage of its own after the ECO: it reads the ECO's database and writes 5_taps.odb.
set results $::env(RESULTS_DIR)
read_db $results/5_eco.odb
# The channel rows under the hard blockages were removed with their taps (tapcell.tcl). Taps
# alternate between neighbouring rows, so the short row pieces left beside a blockage lost the
# taps of the row next to them, and sign-off found 11 cells there 27.6 um from a tap
# (top_record_8). Each row piece between two partitions within two rows of a blockage's edge
# gets a tap at both ends and in its middle, in place of filler.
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
      lappend pieces [list [$box xMin] [$box xMax] [$box yMin]]
      break
    }
  }
}
# Fillers of those rows, by row and left edge
set fillers [dict create]
foreach inst [$block getInsts] {
  if {![string match *fill* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] fx fy
  foreach piece $pieces {
    lassign $piece left right y
    if {$fy == $y && $fx >= $left && $fx < $right} { dict lappend fillers $y $inst; break }
  }
}
set shifts {0}
for {set n 1} {$n <= 20} {incr n} { lappend shifts $n -$n }
set added 0
set missed 0
set bare {}
foreach piece $pieces {
  lassign $piece left right y
  set count [expr {($right - $left) / $site_width}]
  set piece_taps 0
  foreach site [list 1 [expr {$count / 2}] [expr {$count - 2}]] {
    set placed 0
    foreach shift $shifts {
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
    if {!$placed} { incr missed }
  }
  if {!$piece_taps} { lappend bare [format "(%.2f, %.2f)" [expr {double($left) / 1000}] [expr {double($y) / 1000}]] }
}
puts "$added taps put at the channel ends in place of filler; $missed of the wanted places had no filler within 20 sites"
if {[llength $bare]} { error "row pieces at the channel ends with no filler for a tap: $bare" }
check_placement -verbose

write_db $results/5_taps.odb
