# PORT 1 READ REGISTERS
# dout1 drives at most 0.028 pF, so port 1's read register must sit beside it, on the SRAM's edge
# away from the band. Left to itself, global placement pulls the register to the band, where its
# loads are. Each bank's 32 flops are fenced in a box under dout1, which spans 143 to 530 um from
# the SRAM's west edge. Fences also keep other cells out, so each box is kept small.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep 4.0   ;# row cut around the macros
set depth 10.0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  regexp {(\d+)} [$inst getName] -> bank
  set box [$inst getBBox]
  set left [expr {[$box xMin] + round(120 * $dbu)}]
  set right [expr {[$box xMin] + round(550 * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set bottom [expr {[$box yMax] + round($keep * $dbu)}]
  } else {
    set bottom [expr {[$box yMin] - round(($keep + $depth) * $dbu)}]
  }
  set top [expr {$bottom + round($depth * $dbu)}]

  set region [odb::dbRegion_create $block read$bank]
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region read$bank]
  set prefix "gen_bank\[$bank\].u_pipe.read1\["
  set count 0
  foreach flop [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$flop getName]]] == 0} {
      $group addInst $flop
      incr count
    }
  }
  if {$count == 0} { error "no port 1 read register for bank $bank" }
  puts [format "bank %d: %d read flops at y %.2f" $bank $count [expr {double($bottom) / $dbu}]]
}

# CONFIGURATION PORT REGISTERS
# The shared cfg_ registers of u_cfg drive all four partitions, whose cfg_ pins span 2.5 mm of
# the link strip. Left free, placement put them under u_quad3, 2.1 mm from the pins of u_quad0,
# and that path overran its partition budget of 3.7 ns. They are fenced in the link strip just
# east of the middle gap's blocked mouth, about 1.3 mm from the farthest pin on either side.
set quads {}
set rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(QUAD_MASTER)} { lappend quads $inst }
  if {$master eq $::env(SRAM_MASTER) && [$inst getOrient] eq "R0"} { lappend rams $inst }
}
set strip_top [lindex [lsort -integer [lmap inst $quads {[$inst getBBox] yMin}]] 0]
set strip_bottom [lindex [lsort -integer -decreasing [lmap inst $rams {[$inst getBBox] yMax}]] 0]
set columns [lsort -integer [lmap inst $rams {[$inst getBBox] xMin}]]
set mouth_east [expr {[lindex $columns 2] + round(100.0 * $dbu)}]
set left [expr {$mouth_east + round(6.0 * $dbu)}]
set right [expr {$left + round(80.0 * $dbu)}]
set bottom [expr {$strip_bottom + round(($keep + 20.0) * $dbu)}]
set top [expr {$strip_top - round(($keep + 20.0) * $dbu)}]

set region [odb::dbRegion_create $block cfg_registers]
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region cfg_registers]
set count 0
foreach flop [$block getInsts] {
  set name [string map {\\ {}} [$flop getName]]
  if {[regexp {^u_cfg\.cfg_(valid|write|arm|addr|wdata)[\[$]} $name]} {
    $group addInst $flop
    incr count
  }
}
if {$count != 45} { error "expected 45 cfg_ registers in u_cfg, found $count" }
puts [format "cfg_ registers: %d flops in x %.1f to %.1f, y %.1f to %.1f" $count \
  [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]

# REGISTER PORT REGISTERS
# The register port comes down the east channel, which has about a hundred vertical tracks. Left
# free, placement put its port registers in the pin strip, and their outputs then crossed the
# channel once for each group of loads that repair buffered apart, 110 nets in all. Fenced in the
# link strip under the channel, the port registers leave one wire a port in the channel. The box
# is 320 um wide and kept 20 um below the partitions, so that the wires fan out before they reach
# it and the channel's mouth stays clear.
set quad_boxes [lsort -integer -index 0 [lmap inst $quads {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
set channel_west [lindex $quad_boxes 2 1]
set channel_east [lindex $quad_boxes 3 0]
set left [expr {$channel_west - round(140.0 * $dbu)}]
set right [expr {$channel_east + round(140.0 * $dbu)}]
set top [expr {$strip_top - round(($keep + 20.0) * $dbu)}]
set bottom [expr {$top - round(30.0 * $dbu)}]

set region [odb::dbRegion_create $block port_registers]
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region port_registers]
set count 0
foreach flop [$block getInsts] {
  set name [string map {\\ {}} [$flop getName]]
  if {[regexp {^u_registers\.(request|write|addr|wdata|reg_rdata|reg_ack)[\[$]} $name]} {
    $group addInst $flop
    incr count
  }
}
if {$count != 75} { error "expected 75 register port registers in u_registers, found $count" }
# The 20 um between the box and the partitions are kept clear of other cells, so that the
# channel's mouth carries the port's wires alone. Left open, it took the readout FIFO's read
# multiplexer, whose outputs then went up the channel to the skid buffer (top_t13p).
set mouth [odb::dbBlockage_create $block $left $top $right $strip_top]
$mouth setSoft
puts [format "register port registers: %d flops in x %.1f to %.1f, y %.1f to %.1f" $count \
  [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
