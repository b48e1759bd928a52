# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.38 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Shift mode selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the top's reset synchronizer, so rst_n follows the top's pin.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVE AND LOAD
# Views for the top are written with no driver on any input, because the timing model would
# count the driver of the slow corner into every arc, the clock's too.
if {![info exists ::quad_views] || !$::quad_views} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# MINIMUM BUDGETS
# The delay cell on our clock pin moves our mean clock against the top's registers by up to
# 0.3 ns, differently at each corner, so a minimum of 0 ns can ask the top's side for hold that
# its paths do not give. Where the routed top came within 0.1 ns of a minimum of 0, the minimum
# was lowered to about 0.2 ns below the worst that it gave, and our hold repair covers the rest.

# scan chains
# The top gives the tester half the shift period, and its pins lie up to 2.5 mm from ours along
# the north strip.
set_input_delay {*}$outside -max 30.3 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 30.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.1 [get_ports {scan_out[*]}]

# functional ports
# Their paths to and from the flops stay in shift mode. They keep the functional budgets, so
# each port has one budget in both modes.
set_input_delay {*}$outside -max 7.5 [get_ports {ev_valid[*] ev_data[*]}]
set_input_delay {*}$outside -min -0.5 [get_ports {ev_valid[*] ev_data[*]}]
set_output_delay {*}$outside -max 7.5 [get_ports {ev_ready[*]}]
set_output_delay {*}$outside -min -0.25 [get_ports {ev_ready[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {fl_valid fl_final fl_zone[*] fl_beat[*] fl_data[*]}]
set_output_delay {*}$outside -min -0.1 [get_ports {fl_valid fl_final fl_zone[*] fl_beat[*] fl_data[*]}]
set_input_delay {*}$outside -max 5.2 [get_ports fl_ready]
set_input_delay {*}$outside -min 0.0 [get_ports fl_ready]
set_input_delay {*}$outside -max 3.7 [get_ports {cfg_valid cfg_write cfg_arm cfg_addr[*]}]
set_input_delay {*}$outside -max 7.5 [get_ports {cfg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_valid cfg_write cfg_arm cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 7.0 [get_ports {cfg_rdata[*] cfg_lane_error[*]}]
set_output_delay {*}$outside -min -0.3 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min -0.45 [get_ports {cfg_lane_error[*]}]

# RESET
# The tester changes rst_n only between shift sequences, through the top's bypass. The top
# bounds its pin to every flop to half the shift period, and its own path to our pin takes
# up to 5.9 ns of that at ss_100C_1v60 (u_quad3), through the bypass mux and the reset's
# buffer tree. We keep 6.4 ns for it.
set_max_delay 13.6 -ignore_clock_latency -from [get_ports rst_n]
# The pin is static while the clock runs, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
