// Window extractor: the code chips from a start chip upward, two stages deep.
module quad_window (
  input  logic         clk,
  input  logic [510:0] code,
  input  logic [8:0]   start,
  output logic [corr_pkg::TAPS/4:0] window  // chip start + i in bit i, wrapping at 511
);

  import corr_pkg::*;

  localparam int WIDTH = TAPS / 4 + 1;
  localparam int STRETCH = 16 + WIDTH - 1;

  // BLOCK SELECT
  // Stretch b is the code from chip 16 b on, extended past chip 510 by the
  // first chips again, so the shift that follows never wraps.
  logic [STRETCH-1:0] stretches [32];
  logic [STRETCH-1:0] stretch;
  logic [3:0]         offset;

  for (genvar block = 0; block < 32; block++) begin : g_block
    for (genvar bit_index = 0; bit_index < STRETCH; bit_index++) begin : g_bit
      assign stretches[block][bit_index] = code[(16 * block + bit_index) % CODE_CHIPS];
    end
  end

  always_ff @(posedge clk) begin
    stretch <= stretches[start[8:4]];
    offset <= start[3:0];
  end

  // SHIFT
  always_ff @(posedge clk) begin
    window <= WIDTH'(stretch >> offset);
  end

endmodule
