create_clock -name clk -period 12.8 [get_ports clk]
set_clock_uncertainty -setup 0.38 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# The top's two delay cells take far more than this budget, which must fail.
set_input_delay -clock clk -max 1.0 [get_ports part_in]
set_input_delay -clock clk -min 0.0 [get_ports part_in]
set_output_delay -clock clk -max 3.0 [get_ports part_out]
# The top's path from part_out to its register is shorter than this minimum budget, which must fail.
set_output_delay -clock clk -min 1.0 [get_ports part_out]
