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
