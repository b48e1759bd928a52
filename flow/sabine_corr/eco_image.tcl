# The ECO's routed top, and a list of drawing commands that mark the cells the ECO added, read from
# the change list that the ECO stage writes (its "Added" section, one instance and master a line).
# The picture covers the die exactly, so a cell's place maps straight onto its pixels.
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1600}]
set scale [expr {double($width) / ($x1 - $x0)}]
set height [expr {int(round(($y1 - $y0) * $scale))}]

set section ""
set count 0
set changes [open $::env(LAYOUT_ADDED)]
set marks [open $::env(LAYOUT_MARKS) w]
puts $marks "fill none stroke red stroke-width 1"
while {[gets $changes line] >= 0} {
  if {[regexp {^(\S.*?) \(\d+\)$} $line -> title]} {
    set section $title
    continue
  }
  if {$section eq "Added" && [regexp {^\s+(\S+)\s+\S+$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_image: added cell $name is not in the layout"
    }
    set box [$inst getBBox]
    set cx [expr {(([$box xMin] + [$box xMax]) / 2.0 - $x0) * $scale}]
    set cy [expr {$height - (([$box yMin] + [$box yMax]) / 2.0 - $y0) * $scale}]
    puts $marks [format "rectangle %.0f,%.0f %.0f,%.0f" [expr {$cx - 2}] [expr {$cy - 2}] [expr {$cx + 2}] [expr {$cy + 2}]]
    incr count
  }
}
close $changes
close $marks
if {$count == 0} {
  error "eco_image: no added cells read from $::env(LAYOUT_ADDED)"
}
puts "eco_image: $count added cells marked"

save_image -area [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]] \
  -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(LAYOUT_IMAGE)
