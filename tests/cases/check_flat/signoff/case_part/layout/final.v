module case_part (clk,
    part_in,
    part_out);
 input clk;
 input part_in;
 output part_out;

 wire buffered;
 wire held;

 sky130_fd_sc_hd__buf_2 in_buffer (.A(part_in),
    .X(buffered));
 sky130_fd_sc_hd__dfxtp_1 hold_flop (.CLK(clk),
    .D(buffered),
    .Q(held));
 sky130_fd_sc_hd__buf_2 out_buffer (.A(held),
    .X(part_out));
endmodule
