# DESIGN
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# PARASITICS
# Each entry is an instance path and its SPEF; the top's own has the path "."
foreach {instance spef} $::env(CHECK_SPEF) {
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# CONSTRAINTS
# The SDC places port budgets against the mean clock arrival, which needs the built tree.
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
