module lane_case (clk,
    data_in,
    lane_in,
    data_out,
    lane_ready);
 input clk;
 input data_in;
 input lane_in;
 output data_out;
 output lane_ready;

 wire first;
 wire second;
 wire last;
 wire lane_buffered;
 wire ready;

 sky130_fd_sc_hd__dfxtp_1 first_flop (.CLK(clk),
    .D(data_in),
    .Q(first));
 sky130_fd_sc_hd__dfxtp_1 second_flop (.CLK(clk),
    .D(first),
    .Q(second));
 sky130_fd_sc_hd__dfxtp_1 third_flop (.CLK(clk),
    .D(second),
    .Q(last));
 sky130_fd_sc_hd__dfxtp_1 last_flop (.CLK(clk),
    .D(last),
    .Q(data_out));
 sky130_fd_sc_hd__buf_2 lane_buffer (.A(lane_in),
    .X(lane_buffered));
 lane_part u_lane (.clk(clk),
    .lane_in(lane_buffered),
    .lane_ready(ready));
 sky130_fd_sc_hd__buf_2 ready_buffer (.A(ready),
    .X(lane_ready));
endmodule
