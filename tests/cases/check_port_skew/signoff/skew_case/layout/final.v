module skew_case (clk,
    first_in,
    second_in,
    data_out);
 input clk;
 input first_in;
 input second_in;
 output data_out;

 wire [1:0] late_clock;
 wire first;
 wire second;
 wire inside;
 wire last;

 sky130_fd_sc_hd__dfxtp_1 first_flop (.CLK(clk),
    .D(first_in),
    .Q(first));
 sky130_fd_sc_hd__clkdlybuf4s50_1 clock_delay0 (.A(clk),
    .X(late_clock[0]));
 sky130_fd_sc_hd__clkdlybuf4s50_1 clock_delay1 (.A(late_clock[0]),
    .X(late_clock[1]));
 sky130_fd_sc_hd__dfxtp_1 second_flop (.CLK(late_clock[1]),
    .D(second_in),
    .Q(second));
 sky130_fd_sc_hd__dfxtp_1 inside_flop (.CLK(clk),
    .D(first),
    .Q(inside));
 sky130_fd_sc_hd__dfxtp_1 last_flop (.CLK(clk),
    .D(inside),
    .Q(last));
 sky130_fd_sc_hd__buf_2 output_buffer (.A(last),
    .X(data_out));
endmodule
