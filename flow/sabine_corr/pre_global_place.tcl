if {[info exists ::env(TOP_PLACE_TCL)] && $::env(TOP_PLACE_TCL) ne ""} {
  source $::env(TOP_PLACE_TCL)
}
source [file join [file dirname [info script]] padding.tcl]
