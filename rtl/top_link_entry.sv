// Flush link entry of one partition, with its registered grant.
module top_link_entry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LINK FROM THE PARTITION
  input  logic        fl_valid,
  input  logic [47:0] fl_data,
  output logic        fl_ready,

  // GRANTS OF THE EIGHT BANKS
  input  logic [7:0]  grant_next,

  // WORD BUS TO THE BANKS
  output logic [23:0] link_word,     // word 0 after the transfer edge, word 1 one cycle later
  output logic        taken          // a beat was taken at the last edge
);

  logic        transfer;
  logic [47:0] entry_sums;
  logic        entry_clk;

  assign transfer = fl_valid && fl_ready;

  // GRANT AND TAKEN FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fl_ready <= 1'b0;
      taken <= 1'b0;
    end else begin
      fl_ready <= |grant_next;
      taken <= transfer;
    end
  end

  // ENTRY REGISTER
  clock_gate u_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_sums <= fl_data;
  end

  // WORD SELECT
  // Beats of one link are at least two cycles apart, so the cycle after a
  // transfer always carries word 0 and the next one word 1.
  assign link_word = taken ? entry_sums[23:0] : entry_sums[47:24];

endmodule
