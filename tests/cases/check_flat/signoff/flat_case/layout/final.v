module flat_case (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire launch;
 wire [3:0] delay;
 wire capture;
 wire part_launch_q;
 wire part_delay;
 wire part_drive;
 wire part_result;

 sky130_fd_sc_hd__dfxtp_1 launch_flop (.CLK(clk),
    .D(data_in),
    .Q(launch));
 sky130_fd_sc_hd__clkdlybuf4s50_1 delay0 (.A(launch),
    .X(delay[0]));
 sky130_fd_sc_hd__clkdlybuf4s50_1 delay1 (.A(delay[0]),
    .X(delay[1]));
 sky130_fd_sc_hd__clkdlybuf4s50_1 delay2 (.A(delay[1]),
    .X(delay[2]));
 sky130_fd_sc_hd__clkdlybuf4s50_1 delay3 (.A(delay[2]),
    .X(delay[3]));
 sky130_fd_sc_hd__dfxtp_1 capture_flop (.CLK(clk),
    .D(delay[3]),
    .Q(capture));
 sky130_fd_sc_hd__conb_1 unused_tie ();
 sky130_fd_sc_hd__buf_2 output_buffer (.A(capture),
    .X(data_out));
 sky130_fd_sc_hd__dfxtp_1 part_launch (.CLK(clk),
    .D(capture),
    .Q(part_launch_q));
 sky130_fd_sc_hd__clkdlybuf4s50_1 part_delay0 (.A(part_launch_q),
    .X(part_delay));
 sky130_fd_sc_hd__clkdlybuf4s50_1 part_delay1 (.A(part_delay),
    .X(part_drive));
 case_part u_part (.clk(clk),
    .part_in(part_drive),
    .part_out(part_result));
 sky130_fd_sc_hd__dfxtp_1 part_capture (.CLK(clk),
    .D(part_result));
endmodule
