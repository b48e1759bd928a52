if {[file extension $::env(CHECK_DB)] eq ".def"} {
  foreach lef $::env(CHECK_LEF) {
    read_lef $lef
  }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set figures [open $::env(CHECK_FIGURES) w]

# OUTLINE
set die [$block getDieArea]
puts $figures "die [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]"
set core [$block getCoreArea]
puts $figures "core [expr {[$core xMin] / $micron}] [expr {[$core yMin] / $micron}] [expr {[$core xMax] / $micron}] [expr {[$core yMax] / $micron}]"

# CELLS
# Taps and other physical cells come with the rows, so the logic's own area is counted apart.
set logic 0.0
set physical 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set box [$instance getBBox]
    puts $figures "block [$instance getName] [$master getName] [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]"
  } elseif {$type eq "CORE"} {
    set logic [expr {$logic + $area}]
  } else {
    set physical [expr {$physical + $area}]
  }
}
puts $figures "logic_area $logic"
puts $figures "physical_area $physical"
close $figures
