source [file join [file dirname [info script]] scan_stitch.tcl]

# OUTPUT BUFFERS
# Every output gets its own strong buffer at its pin, kept from resizing, so that the top
# sees the same fast edge at every output whatever the wire inside. The scan outputs are
# buffered too, after stitching, since the chains rewire them.
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_8
set core [[ord::get_db_block] getCoreArea]
set pinned 0
foreach port [get_ports -filter "direction == output"] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set driver {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne "sky130_fd_sc_hd__buf_8"} {
    error "output [get_full_name $port] has no port buffer"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$driver getMaster] getWidth], \
    ([$box xMin] + [$box xMax] - [[$driver getMaster] getWidth]) / 2))}]
  set y [expr {[$box yMin] > [$core yMax] / 2 ? [$core yMax] - [[$driver getMaster] getHeight] : [$core yMin]}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set_dont_touch [$driver getName]
  incr pinned
}
puts "Output buffers: $pinned at their pins"

# LANDING CHECKS
# The flow stops here in CI, so it stops on what CI must refuse: an endpoint without a
# constraint, or a cell whose supply pins reach no grid. check_setup returns 1 when clean.
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "unconstrained endpoints after global placement"
}
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "No supply on [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins without a net after global placement"
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/3_3_place_gp.v
