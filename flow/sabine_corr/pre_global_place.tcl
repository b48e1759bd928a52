# LONG NETS
# A met1 or met2 wire has nearly six times the resistance of one on met3 or met4, and the router
# put most long wires on met1. Nets that span more than LONG_NET_UM after the first placement are
# held to LONG_NET_LAYERS, for the estimates, repair and both routers alike. Buffers that repair
# puts on such a net take its layers over.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set box [$net getTermBBox]
  if {$box eq "NULL"} continue
  if {([$box dx] + [$box dy]) / double($dbu) > $::env(LONG_NET_UM)} {
    lappend ::long_nets [$net getName]
  }
}
puts [format "%d nets over %s um go to %s" [llength $::long_nets] $::env(LONG_NET_UM) $::env(LONG_NET_LAYERS)]

if {[info exists ::env(TOP_LAYER_TCL)] && $::env(TOP_LAYER_TCL) ne ""} {
  source $::env(TOP_LAYER_TCL)
}
