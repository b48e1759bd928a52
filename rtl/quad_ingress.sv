// One event lane: skid buffer at the port, zone position and photon phase.
module quad_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [23:0] ev_data,
  input  logic [63:0] armed,          // zone table armed bits

  input  logic        pop,            // head word issued this cycle
  output logic        head_valid,
  output logic        head_last,
  output logic        head_photon,
  output logic [10:0] head_phase,     // timestamp mod 2044
  output logic [5:0]  position,       // zone the lane is in

  input  logic        error_clear,
  output logic        error_flag
);

  import corr_pkg::*;

  // SKID BUFFER
  // ev_ready also waits for the armed bit of the next word's zone, so that no word
  // of an unarmed zone enters the buffer. A zone is disarmed only after both lanes
  // have ended it, so once port_zone is seen armed it stays armed until the lane
  // leaves it, and the one lookup can look ahead to the zone after it.
  logic        head_full;
  logic [23:0] head_word;
  logic        spare_full;
  logic [23:0] spare_word;
  logic        take;
  logic        advance;
  logic [5:0]  port_zone;              // zone of the next word at the port
  logic        zone_armed;             // port_zone seen armed
  logic        lookup;
  logic        port_armed;

  assign take = ev_valid & ev_ready;
  assign advance = take & ev_data[23];
  assign lookup = armed[zone_armed ? port_zone + 6'd1 : port_zone];
  assign port_armed = (zone_armed & ~advance) | lookup;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      spare_full <= 1'b0;
      ev_ready <= 1'b0;
      port_zone <= 6'd0;
      zone_armed <= 1'b0;
    end else begin
      if (pop) begin
        head_full <= spare_full | take;
        spare_full <= spare_full & take;
        ev_ready <= port_armed;
      end else begin
        head_full <= head_full | take;
        spare_full <= spare_full | (head_full & take);
        ev_ready <= ~(spare_full | (head_full & take)) & port_armed;
      end
      zone_armed <= port_armed;
      if (advance) begin
        port_zone <= port_zone + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop & spare_full) begin
      head_word <= spare_word;
    end else if (take & (pop | ~head_full)) begin
      head_word <= ev_data;
    end
    if (take & (spare_full | (head_full & ~pop))) begin
      spare_word <= ev_data;
    end
  end

  assign head_valid = head_full;
  assign head_last = head_word[23];

  // ZONE POSITION AND CHECK
  logic [5:0]  word_zone;
  logic [16:0] timestamp;

  assign word_zone = head_word[22:17];
  assign timestamp = head_word[16:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 6'd0;
      error_flag <= 1'b0;
    end else begin
      if (pop & head_last) begin
        position <= position + 6'd1;
      end
      // a new mismatch wins over a clear in the same cycle
      if (pop & (word_zone != position)) begin
        error_flag <= 1'b1;
      end else if (error_clear) begin
        error_flag <= 1'b0;
      end
    end
  end

  // PHASE
  // 2^9 is 1 mod 511, so the 15-bit chip count folds into one 10-bit sum.
  logic [9:0] chip_sum;
  logic [8:0] chip;

  assign head_photon = timestamp != MARKER_TIME;
  assign chip_sum = {4'd0, timestamp[16:11]} + {1'b0, timestamp[10:2]};
  assign chip = (chip_sum >= 10'd511) ? 9'(chip_sum - 10'd511) : chip_sum[8:0];
  assign head_phase = {chip, timestamp[1:0]};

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

  pop_from_head : assert property (@(posedge clk) disable iff (checks_off)
    pop |-> head_full);

  take_when_armed : assert property (@(posedge clk) disable iff (checks_off)
    take |-> armed[port_zone]);

  armed_until_left : assert property (@(posedge clk) disable iff (checks_off)
    zone_armed |-> armed[port_zone]);

endmodule
