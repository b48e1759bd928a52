// Issue stage: slot states, lane stalls and copy requests.
module quad_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // lane heads
  input  logic [1:0]  head_valid,
  input  logic [1:0]  head_last,
  input  logic [1:0]  head_photon,
  input  logic [5:0]  position [2],
  output logic [1:0]  pop,

  // zone table lookups, one per slot
  output logic [4:0]  next_zone [2],
  output logic [1:0]  next_moved,
  input  logic [1:0]  next_valid,
  input  logic [1:0]  next_armed,
  input  logic [10:0] next_center [2],
  output logic        close,
  output logic [5:0]  close_zone,

  // into the pipeline
  output logic [1:0]  lane_photon,
  output logic [1:0]  lane_slot,
  output logic [10:0] lane_center [2],
  output logic [1:0]  restart,        // slot sums start again from this cycle's terms
  output logic        copy,
  output logic        copy_slot,

  // staging register
  output logic [5:0]  copy_zone,
  output logic        copy_final,
  output logic        copy_empty,
  input  logic        staging_release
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

  localparam logic [10:0] LAST_COUNT = 11'(PHOTON_LIMIT);

  // SLOT STATE
  logic [1:0]  slot_open;
  logic [1:0]  slot_closed;
  logic [4:0]  slot_zone [2];         // zone >> 1
  logic [10:0] slot_center [2];
  logic [1:0]  slot_ended [2];        // lanes that have ended the slot's zone
  logic [10:0] slot_count [2];        // photons issued, in flight included
  logic        staging_busy;

  // LANE TARGETS
  // A lane is in its slot's zone exactly when the slot is open and the lane has
  // not ended that zone, since the lanes are never more than one zone apart.
  logic [1:0] lane_hit;
  logic [1:0] lane_fresh;
  logic [1:0] hit_photon [2];         // [slot][lane]
  logic [1:0] fresh_photon [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic side;

    assign side = position[lane][0];
    assign lane_slot[lane] = side;
    assign lane_hit[lane] = slot_open[side] & ~slot_ended[side][lane];
    assign lane_fresh[lane] = ~slot_open[side] & ~slot_closed[side] & next_valid[side] & next_armed[side];
    assign lane_center[lane] = slot_open[side] ? slot_center[side] : next_center[side];

    hit_in_zone : assert property (@(posedge clk) disable iff (checks_off)
      lane_hit[lane] |-> (slot_zone[side] == position[lane][5:1]));

    fresh_in_order : assert property (@(posedge clk) disable iff (checks_off)
      lane_fresh[lane] |-> (next_zone[side] == position[lane][5:1]));
  end

  // PHOTON LIMIT AND COPY REQUESTS
  logic [1:0] over;
  logic [1:0] wants;
  logic       older;
  logic [1:0] copy_now;

  for (genvar slot = 0; slot < 2; slot++) begin : g_limit
    for (genvar lane = 0; lane < 2; lane++) begin : g_hit
      assign hit_photon[slot][lane] = head_valid[lane] & head_photon[lane] & lane_hit[lane] & (lane_slot[lane] == 1'(slot));
      assign fresh_photon[slot][lane] = head_valid[lane] & head_photon[lane] & lane_fresh[lane] & (lane_slot[lane] == 1'(slot));
    end

    assign over[slot] = ((slot_count[slot] == LAST_COUNT) & (|hit_photon[slot])) | ((slot_count[slot] == LAST_COUNT - 11'd1) & (&hit_photon[slot]));
    assign wants[slot] = slot_closed[slot] | (slot_open[slot] & over[slot]);
  end

  // the older zone goes first, so that the lane behind gets its slot back
  assign older = (slot_zone[0] == slot_zone[1]) ? 1'b0 : 1'b1;
  assign copy = ~staging_busy & (|wants);
  assign copy_slot = (&wants) ? older : wants[1];
  assign copy_now[0] = copy & ~copy_slot;
  assign copy_now[1] = copy & copy_slot;

  assign copy_zone = {slot_zone[copy_slot], copy_slot};
  assign copy_final = slot_closed[copy_slot];
  assign copy_empty = slot_count[copy_slot] == 11'd0;
  assign close = copy & copy_final;
  assign close_zone = copy_zone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_busy <= 1'b0;
    end else if (copy) begin
      staging_busy <= 1'b1;
    end else if (staging_release) begin
      staging_busy <= 1'b0;
    end
  end

  // ISSUE
  // A photon that would pass the limit waits unless its slot is copied in the
  // same cycle, in which case it is the first photon after the copy.
  for (genvar lane = 0; lane < 2; lane++) begin : g_pop
    logic side;
    logic blocked;

    assign side = lane_slot[lane];
    assign blocked = head_photon[lane] & lane_hit[lane] & over[side] & ~copy_now[side];
    assign pop[lane] = head_valid[lane] & (lane_hit[lane] | lane_fresh[lane]) & ~blocked;
    assign lane_photon[lane] = pop[lane] & head_photon[lane];
  end

  // SLOT UPDATE
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [1:0]  issued;
    logic        opening;
    logic [1:0]  ended;
    logic [1:0]  hits;
    logic [1:0]  fresh;
    logic [11:0] count_up;
    logic [10:0] count_next;

    assign issued[0] = pop[0] & (lane_slot[0] == 1'(slot));
    assign issued[1] = pop[1] & (lane_slot[1] == 1'(slot));
    assign opening = ~slot_open[slot] & ~slot_closed[slot] & (|issued);
    assign ended = (opening ? 2'b00 : slot_ended[slot]) | (issued & head_last);

    // The count is built from the heads and chosen by the grant at the end, to
    // keep the sum off the issue decision's path. Photons that would pass the
    // limit all wait or all go after the copy.
    assign hits = 2'(hit_photon[slot][0]) + 2'(hit_photon[slot][1]);
    assign fresh = 2'(fresh_photon[slot][0]) + 2'(fresh_photon[slot][1]);
    assign count_up = {1'b0, slot_count[slot]} + 12'(hits);
    assign count_next = ~slot_open[slot] ? 11'(fresh) : ~over[slot] ? count_up[10:0] : copy_now[slot] ? 11'(hits) : slot_count[slot];

    assign restart[slot] = opening | copy_now[slot];
    assign next_moved[slot] = opening;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_open[slot] <= 1'b0;
        slot_closed[slot] <= 1'b0;
        next_zone[slot] <= 5'd0;
      end else begin
        if (opening | slot_open[slot]) begin
          slot_open[slot] <= ~(&ended);
          slot_closed[slot] <= &ended;
        end else if (copy_now[slot]) begin
          slot_closed[slot] <= 1'b0;
        end
        if (opening) begin
          next_zone[slot] <= next_zone[slot] + 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (opening | slot_open[slot]) begin
        slot_ended[slot] <= ended;
        slot_count[slot] <= count_next;
      end
      if (opening) begin
        slot_zone[slot] <= next_zone[slot];
        slot_center[slot] <= next_center[slot];
      end
    end

    // CHECKS
    no_count_overflow : assert property (@(posedge clk) disable iff (checks_off)
      (slot_open[slot] & ~over[slot]) |-> (count_up <= 12'(PHOTON_LIMIT)));
  end

  // CHECKS
  logic [5:0] lane_distance;

  assign lane_distance = position[0] - position[1];

  lanes_near : assert property (@(posedge clk) disable iff (checks_off)
    (lane_distance <= 6'd2) | (lane_distance >= 6'd62));

  open_zones_adjacent : assert property (@(posedge clk) disable iff (checks_off)
    (&(slot_open | slot_closed)) |-> ((slot_zone[0] == slot_zone[1]) | (slot_zone[0] == slot_zone[1] + 5'd1)));

  release_when_busy : assert property (@(posedge clk) disable iff (checks_off)
    staging_release |-> staging_busy);

endmodule
