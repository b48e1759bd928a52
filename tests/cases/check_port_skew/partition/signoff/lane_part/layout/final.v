module lane_part (clk,
    lane_in,
    lane_ready);
 input clk;
 input lane_in;
 output lane_ready;

 wire [1:0] late_clock;
 wire held;
 wire stored;
 wire ready;

 sky130_fd_sc_hd__clkdlybuf4s50_1 clock_delay0 (.A(clk),
    .X(late_clock[0]));
 sky130_fd_sc_hd__clkdlybuf4s50_1 clock_delay1 (.A(late_clock[0]),
    .X(late_clock[1]));
 sky130_fd_sc_hd__dfxtp_1 lane_flop (.CLK(late_clock[1]),
    .D(lane_in),
    .Q(held));
 sky130_fd_sc_hd__dfxtp_1 store_flop (.CLK(late_clock[1]),
    .D(held),
    .Q(stored));
 sky130_fd_sc_hd__dfxtp_1 ready_flop (.CLK(clk),
    .D(stored),
    .Q(ready));
 sky130_fd_sc_hd__buf_2 ready_buffer (.A(ready),
    .X(lane_ready));
endmodule
