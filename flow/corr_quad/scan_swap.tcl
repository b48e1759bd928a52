# SCAN FLOP SWAP
# Each flop becomes its scan twin in place, with the same drive and pins plus SCD and SCE. The
# database has no swap between masters with different pins, so the flop is made anew under
# its own name. SCD stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [[$inst getMaster] getName] -> prefix base]} {
    continue
  }
  set scan_master [$db findMaster ${prefix}s${base}]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$inst getName] ([[$inst getMaster] getName])"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops"
