// Dual-issue tap accumulator: two slots of signed tap sums.
module quad_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [corr_pkg::TAPS/4:0] window [2],
  input  logic [1:0]  residue [2],
  input  logic [1:0]  add_photon,
  input  logic [1:0]  add_slot,
  input  logic [1:0]  add_restart,

  output logic [corr_pkg::SUM_BITS-1:0] sums [2][corr_pkg::TAPS]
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

  // TAP CHIPS
  // Tap 4m+q takes window chip TAPS/4-m, or the one below when the residue is under q.
  logic [TAPS-1:0] chip_on [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      localparam int HIGH = TAPS / 4 - tap / 4;
      localparam int PHASE = tap % 4;

      if (PHASE == 0) begin : g_fixed
        assign chip_on[lane][tap] = window[lane][HIGH];
      end else begin : g_chosen
        assign chip_on[lane][tap] = (residue[lane] < 2'(PHASE)) ? window[lane][HIGH-1] : window[lane][HIGH];
      end
    end
  end

  // SLOTS
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [1:0] use_lane;
    logic       slot_clk;

    assign use_lane[0] = add_photon[0] & (add_slot[0] == 1'(slot));
    assign use_lane[1] = add_photon[1] & (add_slot[1] == 1'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((|use_lane) | add_restart[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic [2:0]          step;
      logic [SUM_BITS-1:0] base;
      logic [SUM_BITS-1:0] total;
      logic [SUM_BITS-1:0] sum;

      assign step = (use_lane[0] ? (chip_on[0][tap] ? 3'd1 : 3'b111) : 3'd0) + (use_lane[1] ? (chip_on[1][tap] ? 3'd1 : 3'b111) : 3'd0);
      assign base = add_restart[slot] ? '0 : sum;
      assign total = base + {{(SUM_BITS-3){step[2]}}, step};

      always_ff @(posedge slot_clk) begin
        sum <= total;
      end

      assign sums[slot][tap] = sum;

      // CHECKS
      no_sum_overflow : assert property (@(posedge clk) disable iff (checks_off)
        ((|use_lane) & ~add_restart[slot]) |-> ($signed({base[SUM_BITS-1], base}) + $signed({{(SUM_BITS-2){step[2]}}, step}) == $signed({total[SUM_BITS-1], total})));
    end
  end

endmodule
