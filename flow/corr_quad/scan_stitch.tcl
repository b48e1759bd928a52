# SCAN CHAIN STITCHING
# Two chains of equal length, the first on the west half and the second on the east half. Each
# chain runs down the strip of its half that lies farther from the north pins and comes back
# up the nearer strip, row by row in a serpentine, so that it ends beside scan_out.
set block [ord::get_db_block]
set db [ord::get_db]
set ::row_height [ord::microns_to_dbu 2.72]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$bterm getNet]
}

proc output_net {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    set inst [$iterm getInst]
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$iterm getNet]
}

proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc has_readers {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

# Cells left without a reader once the scan ports are rewired, such as the tie cell that held
# scan_out low and the buffers that global placement put on the scan ports.
proc remove_if_unread {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isOutputSignal]} {
      if {[has_readers $net]} { return }
      lappend outputs $net
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
  foreach net $inputs {
    if {[has_readers $net]} { continue }
    foreach iterm [$net getITerms] { remove_if_unread [$iterm getInst] }
  }
}

proc serpentine {flops downward} {
  set rows {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend rows [expr {$y / $::row_height}] [list $x $flop]
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {$downward} { set keys [lreverse $keys] }
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastward} { set row [lreverse $row] }
    foreach entry $row { lappend order [lindex $entry 1] }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
set half [expr {([llength $flops] + 1) / 2}]
set chains [list [lrange $flops 0 $half-1] [lrange $flops $half end]]

# STITCH
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
# SCAN_CHAINS gives the port numbers of the two chains, 0 and 1 unless another level sets them.
set numbers [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : {0 1}}]
foreach chain $numbers members $chains {
  set quarter [expr {([llength $members] + 1) / 2}]
  set west [lrange $members 0 $quarter-1]
  set east [lrange $members $quarter end]
  set pin_x [port_x "scan_out\[$chain\]"]
  lassign [[lindex $west end] getLocation] west_edge
  if {abs($pin_x - $west_edge) > abs($pin_x - [lindex [[lindex $east 0] getLocation] 0])} {
    set order [concat [serpentine $west 1] [serpentine $east 0]]
  } else {
    set order [concat [serpentine $east 1] [serpentine $west 0]]
  }

  # A synchronizer's first stage may drive its second stage alone, so it never ends a chain.
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  set scan_in [port_net "scan_in\[$chain\]"]
  set previous $scan_in
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [output_net [$flop findITerm Q]]
  }

  # The last flop drives scan_out through a buffer of its own, since its Q also has
  # functional readers.
  set scan_out [port_net "scan_out\[$chain\]"]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      remove_if_unread $old
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $scan_out
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  foreach iterm [$scan_in getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $order} { remove_if_unread [$iterm getInst] }
  }
  puts "Scan chain $chain: [llength $order] flops"
}
