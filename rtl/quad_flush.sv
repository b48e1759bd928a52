// Flush sender: one staging register and the registered flush link.
module quad_flush (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // copy grant at the issue stage
  input  logic        copy,
  input  logic [5:0]  copy_zone,
  input  logic        copy_final,
  input  logic        copy_empty,
  output logic        staging_release,

  // copy at the accumulate stage
  input  logic        add_copy,
  input  logic        add_copy_slot,
  input  logic [corr_pkg::SUM_BITS-1:0] sums [2][corr_pkg::TAPS],

  output logic        fl_valid,
  input  logic        fl_ready,
  output logic [47:0] fl_data,
  output logic [5:0]  fl_zone,
  output logic [2:0]  fl_beat,
  output logic        fl_final
);

  import corr_pkg::*;

  // STAGING
  // The flush's zone and flags are taken at the grant, the sums when the copy
  // reaches the end of the pipeline.
  logic [4*SUM_BITS-1:0] staged [BEATS];
  logic                  staged_full;
  logic [5:0]            staged_zone;
  logic                  staged_final;
  logic                  staged_empty;
  logic                  staging_clk;

  always_ff @(posedge clk) begin
    if (copy) begin
      staged_zone <= copy_zone;
      staged_final <= copy_final;
      staged_empty <= copy_final & copy_empty;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (add_copy),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      always_ff @(posedge staging_clk) begin
        staged[beat][SUM_BITS*tap +: SUM_BITS] <= add_copy_slot ? sums[1][4*beat+tap] : sums[0][4*beat+tap];
      end
    end
  end

  // SENDER
  logic       transfer;
  logic       last_beat;
  logic       start;
  logic       advance;
  logic [2:0] beat_next;

  assign transfer = fl_valid & fl_ready;
  assign last_beat = (fl_beat == 3'(BEATS - 1)) | (fl_beat == EMPTY_BEAT);
  assign start = staged_full & (~fl_valid | (transfer & last_beat));
  assign advance = transfer & ~last_beat;
  assign beat_next = fl_beat + 3'd1;

  // the staging register is free once its last beat is in the output register
  assign staging_release = (start & staged_empty) | (advance & (beat_next == 3'(BEATS - 1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_full <= 1'b0;
      fl_valid <= 1'b0;
      fl_zone <= 6'd0;
      fl_beat <= 3'd0;
      fl_final <= 1'b0;
    end else begin
      if (add_copy) begin
        staged_full <= 1'b1;
      end else if (staging_release) begin
        staged_full <= 1'b0;
      end
      if (start) begin
        fl_valid <= 1'b1;
        fl_zone <= staged_zone;
        fl_beat <= staged_empty ? EMPTY_BEAT : 3'd0;
        fl_final <= staged_final;
      end else if (advance) begin
        fl_beat <= beat_next;
      end else if (transfer) begin
        fl_valid <= 1'b0;
      end
    end
  end

  // an empty zone's staged sums are zero, so its lone beat carries zeros too
  always_ff @(posedge clk) begin
    if (start) begin
      fl_data <= staged[0];
    end else if (advance) begin
      fl_data <= staged[beat_next];
    end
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

  copy_into_free_staging : assert property (@(posedge clk) disable iff (checks_off)
    add_copy |-> ~staged_full);

endmodule
