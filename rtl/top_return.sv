// Return register at the band's center, with the drain tags brought along.
module top_return (
  input  logic             clk,
  input  logic             rst_n,

  // DRAIN ADDRESS REGISTER TAGS
  input  logic             issue_valid,
  input  logic [1:0]       issue_quadrant,
  input  logic             issue_record_last,
  input  logic             issue_frame_last,

  // BANK READ DATA, OR CHAINS OF THE WEST AND EAST BANKS
  input  logic [7:0]       read_valid,
  input  logic [63:0]      west_data,
  input  logic [63:0]      east_data,

  // RETURN REGISTER
  output logic             return_valid,
  output logic [63:0]      return_data,
  output logic [1:0]       return_quadrant,
  output logic             return_record_last,
  output logic             return_frame_last
);

  localparam int TAG_BITS = 4;
  localparam int TAG_STAGES = 3;

  logic [TAG_BITS-1:0] tag [TAG_STAGES];

  // TAG DELAY TO THE READ DATA EDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < TAG_STAGES; s++) begin
        tag[s] <= '0;
      end
    end else begin
      tag[0] <= {issue_valid && issue_frame_last, issue_valid && issue_record_last, issue_quadrant};
      for (int s = 1; s < TAG_STAGES; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  // RETURN REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_record_last <= 1'b0;
      return_frame_last <= 1'b0;
    end else begin
      return_valid <= |read_valid;
      return_record_last <= tag[TAG_STAGES-1][2];
      return_frame_last <= tag[TAG_STAGES-1][3];
    end
  end

  always_ff @(posedge clk) begin
    return_data <= west_data | east_data;
    return_quadrant <= tag[TAG_STAGES-1][1:0];
  end

endmodule
