module flat_case (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire launch;
 wire [3:0] delay;
 wire capture;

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
endmodule
