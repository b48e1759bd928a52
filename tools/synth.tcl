lassign $argv top out_dir threads sdc_file
set sources [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd

# LIBRARIES
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef

# Macros that the design instantiates (the top's SRAMs and partitions) come after the cells,
# which set the units.
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
}

flow_source $platform/setRC.tcl

# Probe and low-power cells are not for this design. Flops with an enable pin are left out
# because their scan twins put a second mux in every path (0.39 ns at the slow corner).
set_dont_use {*probe* *lpflow* *edfxtp* *edfxbp* *sedf*}
set_thread_count $threads

# REGISTERS
# Every register of the RTL stays under its own name, with its own polarity, so that sign-off
# and equivalence can pair them, and scan reaches each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates that the RTL places stay as written, also one that is always open.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
