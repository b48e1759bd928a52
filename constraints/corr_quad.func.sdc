# CLOCK
create_clock -name clk -period 12.8 [get_ports clk]
set_clock_uncertainty -setup 0.38 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Functional mode holds scan shift off, so every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the top's reset synchronizer in the reset path.
set_case_analysis 0 [get_ports test_mode]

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

# event lanes
# The top passes the lanes from its north pins to ours without a register: its 5.1 ns budget
# plus its port buffer, the strip wire and the hold delay that its minimum budget of 0 ns needs
# once our lane registers are clocked with its own.
set_input_delay {*}$outside -max 7.5 [get_ports {ev_valid[*] ev_data[*]}]
set_input_delay {*}$outside -min -0.5 [get_ports {ev_valid[*] ev_data[*]}]
set_output_delay {*}$outside -max 7.5 [get_ports {ev_ready[*]}]
set_output_delay {*}$outside -min -0.25 [get_ports {ev_ready[*]}]

# flush link
# The beat goes to the link entry south of us, and fl_valid with fl_zone on through the link
# entry to the bank arbiters in the band, up to 2.2 mm away.
set_output_delay {*}$outside -max 10.0 [get_ports {fl_valid fl_final fl_zone[*] fl_beat[*] fl_data[*]}]
set_output_delay {*}$outside -min -0.1 [get_ports {fl_valid fl_final fl_zone[*] fl_beat[*] fl_data[*]}]
# fl_ready is a grant register in the band, selected by the bank of our zone. Inside, it
# reaches the load enables of all 48 data flops and the beat count.
set_input_delay {*}$outside -max 5.2 [get_ports fl_ready]
set_input_delay {*}$outside -min 0.0 [get_ports fl_ready]

# configuration port
# Accesses come from the cfg_ arbiter registers in the link strip at the spine, up to 1.4 mm
# away, and read data returns there. The address selects the read data of 64 zone entries and
# 16 code words in the same cycle, so the control inputs leave most of the period to us. The
# write data only reaches registers, and its broadcast to the four partitions takes longer.
set_input_delay {*}$outside -max 3.7 [get_ports {cfg_valid cfg_write cfg_arm cfg_addr[*]}]
set_input_delay {*}$outside -max 7.5 [get_ports {cfg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_valid cfg_write cfg_arm cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 7.0 [get_ports {cfg_rdata[*] cfg_lane_error[*]}]
set_output_delay {*}$outside -min -0.3 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min -0.45 [get_ports {cfg_lane_error[*]}]

# scan chains
# The chains carry nothing in this mode, but their pin to flop paths exist. The top gives the
# tester half the period, and its pins lie up to 2.5 mm from ours along the north strip.
set_input_delay {*}$outside -max 9.9 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 9.6 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.1 [get_ports {scan_out[*]}]

# RESET
# rst_n comes from the second stage of the top's reset_sync, so its release is timed to the
# clock like any other register output.
set_input_delay {*}$outside -max 6.8 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
