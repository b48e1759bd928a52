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
