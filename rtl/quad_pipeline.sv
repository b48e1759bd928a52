// Accumulator pipeline: from issued photon phases to code windows, five stages.
module quad_pipeline (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [510:0] code,

  // issue stage
  input  logic [10:0]  phase [2],
  input  logic [10:0]  center [2],
  input  logic [1:0]   lane_photon,
  input  logic [1:0]   lane_slot,
  input  logic [1:0]   restart,
  input  logic         copy,
  input  logic         copy_slot,

  // accumulate stage
  output logic [corr_pkg::TAPS/4:0] window [2],
  output logic [1:0]   residue [2],   // phase offset within the chip
  output logic [1:0]   add_photon,
  output logic [1:0]   add_slot,
  output logic [1:0]   add_restart,
  output logic         add_copy,
  output logic         add_copy_slot
);

  import corr_pkg::*;

  // CHECK ENABLE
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

  localparam int STAGES = 5;

  // CONTROL
  // Issue decisions ride along with the data and never stall.
  logic [7:0] tag [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        tag[stage] <= 8'd0;
      end
    end else begin
      tag[0] <= {copy_slot, copy, restart, lane_slot, lane_photon};
      for (int stage = 1; stage < STAGES; stage++) begin
        tag[stage] <= tag[stage-1];
      end
    end
  end

  assign {add_copy_slot, add_copy, add_restart, add_slot, add_photon} = tag[STAGES-1];

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [10:0] phase_1;
    logic [10:0] center_1;
    logic [12:0] difference;
    logic [12:0] difference_2;
    logic [12:0] once;
    logic [12:0] twice;
    logic [12:0] lag;
    logic [1:0]  residue_3;
    logic [1:0]  residue_4;
    logic [8:0]  start_3;

    // stage 1: window start in quarter chips, before the modulo
    always_ff @(posedge clk) begin
      phase_1 <= phase[lane];
      center_1 <= center[lane];
    end

    assign difference = 13'(phase_1) - 13'(center_1) - 13'(TAPS / 2);

    // stage 2: modulo 2044, which may need two periods added
    always_ff @(posedge clk) begin
      difference_2 <= difference;
    end

    assign once = difference_2 + 13'(PERIOD_QUARTERS);
    assign twice = difference_2 + 13'(2 * PERIOD_QUARTERS);
    assign lag = ~difference_2[12] ? difference_2 : ~once[12] ? once : twice;

    // stages 3 to 5: window of chips lag / 4 upward
    always_ff @(posedge clk) begin
      start_3 <= lag[10:2];
      residue_3 <= lag[1:0];
      residue_4 <= residue_3;
      residue[lane] <= residue_4;
    end

    lag_in_period : assert property (@(posedge clk) disable iff (checks_off)
      tag[1][lane] |-> (lag < 13'(PERIOD_QUARTERS)));

    quad_window u_window (
      .clk    (clk),
      .code   (code),
      .start  (start_3),
      .window (window[lane])
    );
  end

endmodule
