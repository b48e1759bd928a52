// Flush link entry of one partition, with its registered grant.
module top_link_entry
  import corr_pkg::*;
#(
  parameter int QUADRANT = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // LINK FROM THE PARTITION
  input  logic        fl_valid,
  input  logic [47:0] fl_data,
  input  logic [2:0]  zone_high,     // fl_zone[5:3], the record within the bank
  input  logic [2:0]  fl_beat,
  output logic        fl_ready,

  // GRANTS OF THE EIGHT BANKS
  input  logic [7:0]  grant_next,

  // ENTRY TO THE CROSSBAR
  output logic [47:0] entry_sums,
  output logic [8:0]  entry_addr,    // first word of the beat
  output logic        taken          // a beat was taken at the last edge
);

  logic       transfer;
  logic [4:0] record_index;
  logic [8:0] beat_addr;

  assign transfer = fl_valid && fl_ready;
  assign record_index = {QUADRANT[1:0], zone_high};
  assign beat_addr = 9'(record_index * WORDS) + 9'({fl_beat, 1'b0});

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
  always_ff @(posedge clk) begin
    if (transfer) begin
      entry_sums <= fl_data;
      entry_addr <= beat_addr;
    end
  end

endmodule
