# GATED REGISTERS
# A register that global placement puts across an SRAM row from the rest of its clock gate's
# group takes the gate's subtree with it. The tree then runs one leaf around the SRAM (1,380 um
# for 450 um of distance at one zone-close gate), which breaks the clock slew limit. Such a
# register, or the gate itself, is moved to the group's median row before legalising. Only
# groups of up to 32 registers are held so: the link entries' registers lie between the
# partitions and the banks on purpose, and pulling them into the link strip crowded its routing.
# The bank pipelines' gates serve registers at both SRAM edges on purpose and are left alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pulled 0
foreach gate [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp* [[$gate getMaster] getName]]} { continue }
  if {[string match *u_pipe* [$gate getName]]} { continue }
  set flops {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *df* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
      lappend flops $inst
    }
  }
  if {[llength $flops] < 2 || [llength $flops] > 32} { continue }
  set xs [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 0}]]
  set ys [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 1}]]
  set middle [expr {[llength $flops] / 2}]
  set median_x [lindex $xs $middle]
  set median_y [lindex $ys $middle]
  set moved 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {abs($y - $median_y) > 300 * $dbu} {
      $flop setLocation $x $median_y
      incr moved
    }
  }
  lassign [$gate getLocation] x y
  if {abs($y - $median_y) > 300 * $dbu} {
    $gate setLocation $median_x $median_y
    incr moved
  }
  if {$moved} {
    puts [format "%s: %d of %d registers or the gate moved to y %.1f" [$gate getName] $moved \
      [llength $flops] [expr {double($median_y) / $dbu}]]
    incr pulled $moved
  }
}
puts "$pulled gated registers and gates moved to their group's median row"

# LINK ENTRIES ABOVE THE LINK STRIP
# Link entries take the flush words at the partitions' bottom edge and drive the bank arbiters
# below; nothing of theirs lies above the partitions. Global placement put some of u_quad2's in
# the open upper half of the spine, 270 um up from the flush pins, and their wires down and back
# filled the spine's mouth (top_t13p). Others went to the pin strip, and each then crossed the
# partition row twice (top_t13x). A link entry cell placed above the partitions' bottom edge is
# moved into the link strip, 30 um below the partitions, at the same x.
set quad_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(QUAD_MASTER)} { lappend quad_bottom [[$inst getBBox] yMin] }
}
set quad_bottom [lindex [lsort -integer $quad_bottom] 0]
set link_moved 0
foreach inst [$block getInsts] {
  if {![string match {gen_link*} [$inst getName]] || [$inst getGroup] ne "NULL"} continue
  lassign [$inst getLocation] x y
  if {$y >= $quad_bottom} {
    $inst setLocation $x [expr {$quad_bottom - round(30.0 * $dbu)}]
    incr link_moved
  }
}
puts "$link_moved link entry cells moved from above the partitions into the link strip"

# LONG NETS
# A met1 or met2 wire has nearly six times the resistance of one on met3 or met4, and the router
# put most long wires on met1. Nets that span more than LONG_NET_UM after global placement are
# held to LONG_NET_LAYERS, for repair, the tree builder and both routers alike. Buffers that
# repair puts on such a net take its layers over. Before global placement the cells have no
# place yet, so the nets are chosen here.
#
# Nets whose pins all lie in the link strip stay free. Held, the cfg_ buses, the cfg_rdata buses
# and the flush words ran along the strip on met3 and met5 alone, and the strip then routed only
# off the track grid. Only nets that cross the partitions, the SRAM rows or the band are held.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set quads {}
set rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(QUAD_MASTER)} { lappend quads $inst }
  if {$master eq $::env(SRAM_MASTER) && [$inst getOrient] eq "R0"} { lappend rams $inst }
}
set strip_top [lindex [lsort -integer [lmap inst $quads {[$inst getBBox] yMin}]] 0]
set strip_bottom [lindex [lsort -integer -decreasing [lmap inst $rams {[$inst getBBox] yMax}]] 0]

set edge [expr {round(5.0 * $dbu)}]   ;# pin shapes reach into the macros
set ::long_nets {}
set strip_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set box [$net getTermBBox]
  if {$box eq "NULL"} continue
  if {([$box dx] + [$box dy]) / double($dbu) <= $::env(LONG_NET_UM)} continue
  if {[$box yMin] >= $strip_bottom - $edge && [$box yMax] <= $strip_top + $edge} {
    incr strip_nets
    continue
  }
  lappend ::long_nets [$net getName]
}
puts [format "%d nets over %s um go to %s, %d in the link strip stay free" [llength $::long_nets] \
  $::env(LONG_NET_UM) $::env(LONG_NET_LAYERS) $strip_nets]

if {[info exists ::env(TOP_LAYER_TCL)] && $::env(TOP_LAYER_TCL) ne ""} {
  source $::env(TOP_LAYER_TCL)
}

# SCAN CHAINS
# The top's own flops form chains 8 and 9, stitched by location with the partition's script,
# which takes its chain numbers from SCAN_CHAINS. An older copy that knows only chains 0 and 1
# would wire the top's flops to the partitions' scan ports, so the chains then stay open.
set stitch [file join [file dirname [info script]] .. corr_quad scan_stitch.tcl]
set ::env(SCAN_CHAINS) {8 9}
set reader [open $stitch]
set text [read $reader]
close $reader
if {[string match {*SCAN_CHAINS*} $text]} {
  source $stitch
} else {
  puts "WARNING: $stitch takes no SCAN_CHAINS, chains 8 and 9 are left open"
}

# LAYOUT TOOL SETTINGS
if {[info exists ::env(TOP_TOOL_TCL)] && $::env(TOP_TOOL_TCL) ne ""} {
  source $::env(TOP_TOOL_TCL)
}
