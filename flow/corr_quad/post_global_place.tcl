source [file join [file dirname [info script]] scan_stitch.tcl]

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
