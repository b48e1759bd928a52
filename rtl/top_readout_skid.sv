// Two-entry readout output stage at the north pins.
module top_readout_skid (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE FIFO
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        space,         // registered, an entry is free for a push

  // READOUT PORT
  input  logic        ro_ready,
  output logic        ro_valid,
  output logic [63:0] ro_data,
  output logic        ro_last,

  // FRAME COUNT
  output logic        frame_taken
);

  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        output_free;
  logic        output_load;
  logic        spare_load;
  logic        output_valid_next;
  logic        spare_valid_next;

  // LOAD ENABLES
  // ro_ready goes straight from the pin into these enables. A sampled copy
  // would show a taken beat once more.
  assign output_free = !ro_valid || ro_ready;
  assign output_load = output_free && (spare_valid || push);
  assign spare_load = push && (spare_valid || !output_free);
  assign output_valid_next = !output_free || spare_valid || push;
  assign spare_valid_next = (spare_valid && !output_free) || spare_load;

  // VALID AND SPACE FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      spare_valid <= 1'b0;
      space <= 1'b1;
      frame_taken <= 1'b0;
    end else begin
      ro_valid <= output_valid_next;
      spare_valid <= spare_valid_next;
      space <= !(output_valid_next && spare_valid_next);
      frame_taken <= ro_valid && ro_ready && ro_last;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_last <= 1'b0;
    end else if (output_load) begin
      ro_last <= spare_valid ? spare_last : push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      ro_data <= spare_valid ? spare_data : push_data;
    end
    if (spare_load) begin
      spare_data <= push_data;
      spare_last <= push_last;
    end
  end

  // CHECKS
  push_into_room : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> !(spare_valid && !output_free));

  push_to_pins : assert property (@(posedge clk) disable iff (!rst_n)
    (push && !spare_valid && output_free) |=> ro_valid);

endmodule
