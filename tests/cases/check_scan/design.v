module scan_case (clk,
    rst_n,
    scan_en,
    test_mode,
    data,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire \chain0.q[0] ;
 wire \chain0.q[1] ;
 wire \chain0.q[2] ;
 wire \chain1.q[0] ;
 wire \chain1.q[1] ;
 wire \chain1.q[2] ;
 wire scan_enable;

 sky130_fd_sc_hd__buf_2 scan_enable_buffer (.A(scan_en),
    .X(scan_enable));
 sky130_fd_sc_hd__sdfxtp_1 \chain0.flop[0]  (.CLK(clk),
    .D(data),
    .SCD(scan_in[0]),
    .SCE(scan_enable),
    .Q(\chain0.q[0] ));
 sky130_fd_sc_hd__sdfxtp_1 \chain0.flop[1]  (.CLK(clk),
    .D(data),
    .SCD(\chain0.q[0] ),
    .SCE(scan_enable),
    .Q(\chain0.q[1] ));
 sky130_fd_sc_hd__sdfxtp_1 \chain0.flop[2]  (.CLK(clk),
    .D(data),
    .SCD(\chain0.q[1] ),
    .SCE(scan_enable),
    .Q(\chain0.q[2] ));
 sky130_fd_sc_hd__buf_2 output0 (.A(\chain0.q[2] ),
    .X(scan_out[0]));
 sky130_fd_sc_hd__sdfxtp_1 \chain1.flop[0]  (.CLK(clk),
    .D(data),
    .SCD(scan_in[1]),
    .SCE(scan_enable),
    .Q(\chain1.q[0] ));
 sky130_fd_sc_hd__sdfxtp_1 \chain1.flop[1]  (.CLK(clk),
    .D(data),
    .SCD(\chain1.q[0] ),
    .SCE(1'b0),
    .Q(\chain1.q[1] ));
 sky130_fd_sc_hd__sdfxtp_1 \chain1.flop[2]  (.CLK(clk),
    .D(data),
    .SCD(\chain1.q[1] ),
    .SCE(scan_enable),
    .Q(\chain1.q[2] ));
 sky130_fd_sc_hd__buf_2 output1 (.A(\chain1.q[2] ),
    .X(scan_out[1]));
endmodule
