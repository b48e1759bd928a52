# Row pieces shorter than the tap distance are dropped, so no cell lands beyond a tap.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width 14

# Row pieces that lie wholly under a hard placement blockage (the partition channels, see
# floorplan.tcl) are removed with their taps: no cell may go there.
set block [ord::get_db_block]
set dropped 0
set taps 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbRow_destroy $row
      incr dropped
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbInst_destroy $inst
      incr taps
    }
  }
}
puts "$dropped row pieces and $taps taps under hard placement blockages removed"
