set flow [file dirname [info script]]
source [file join $flow .. corr_quad scan_swap.tcl]
source [file join $flow regions.tcl]
