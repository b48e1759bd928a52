// Two-entry readout output stage at the north pins.
module top_readout_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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
  logic        spare_clk;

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
  end

  // SPARE REGISTER
  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
    spare_last <= push_last;
  end

  // CHECKS
  // In shift every clock gate is open and the registers leave the function's state, which a
  // capture edge then starts from. The checks are off from the first shift edge until the
  // next reset, and synthesis drops the flag with them.
  logic shifted;
  logic checks_off;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  assign checks_off = !rst_n || scan_en || shifted;

  push_into_room : assert property (@(posedge clk) disable iff (checks_off)
    push |-> !(spare_valid && !output_free));

  push_to_pins : assert property (@(posedge clk) disable iff (checks_off)
    (push && !spare_valid && output_free) |=> ro_valid);

endmodule
