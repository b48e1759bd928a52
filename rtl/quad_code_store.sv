// Code store: the 511 chips of the laser code, written in 32-bit words.
module quad_code_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [3:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,      // combinational

  output logic [510:0] code
);

  // WORDS
  // Chip 511 does not exist, so the last word keeps 31 flops.
  logic [31:0] word [16];

  for (genvar index = 0; index < 16; index++) begin : g_word
    localparam int BITS = (index == 15) ? 31 : 32;

    logic            word_clk;
    logic [BITS-1:0] chips;

    // The gated clock also runs in reset, so that the word is cleared by a clock
    // edge too, where a simulation starts with the reset already low.
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (address == 4'(index))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        chips <= '0;
      end else begin
        chips <= write_data[BITS-1:0];
      end
    end

    assign word[index] = 32'(chips);
    assign code[32*index +: BITS] = chips;
  end

  // READ
  assign read_data = word[address];

endmodule
