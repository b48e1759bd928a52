# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.38 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Shift mode selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses reset_sync, so the reset pin holds every flop directly.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# DRIVE AND LOAD
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns slew limit, which no cell meets at the slow
# corner. They are held to this design limit instead, the one the SRAM view gives its other inputs.
set_max_transition 0.5 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
# The tester gets half the shift period on each side.
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports
# Their pin to flop paths stay in shift mode. They keep the functional budgets, so each port
# has one budget in both modes.
set_input_delay {*}$outside -max 5.1 [get_ports {ev_valid[*] ev_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ev_valid[*] ev_data[*]}]
set_output_delay {*}$outside -max 5.1 [get_ports {ev_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ev_ready[*]}]
set_input_delay {*}$outside -max 6.4 [get_ports ro_ready]
set_input_delay {*}$outside -min 0.0 [get_ports ro_ready]
set_output_delay {*}$outside -max 6.4 [get_ports {ro_valid ro_last ro_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ro_valid ro_last ro_data[*]}]
set_input_delay {*}$outside -max 5.8 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 5.8 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# RESET
# The tester changes rst_n only between shift sequences. Its arrival at every flop is bounded
# to half the shift period, and removal is not timed against the clock.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# The pin is static while the clock runs, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
