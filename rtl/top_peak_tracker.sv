// Peak tracker: finds each drained record's peak and releases the zone.
module top_peak_tracker
  import corr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [15:0]      threshold,

  // RETURN REGISTER
  input  logic             return_valid,
  input  logic [63:0]      return_data,
  input  logic [1:0]       return_quadrant,
  input  logic             return_record_last,

  // SEQUENCER AND BANKS
  input  logic             drain_start,
  input  logic [5:0]       drain_start_zone,
  output logic             queue_space,
  input  logic [7:0]       clear_done,

  // RELEASE OVER CFG
  output logic             release_lock,  // no register access until the release
  output logic             release_read,
  output logic             release_write,
  output logic [3:0]       release_target,
  output logic [5:0]       release_zone,
  output logic [12:0]      release_entry, // center and lock of the target
  input  logic [12:0]      read_entry     // cfg read data, center and lock
);

  localparam int QUEUE_DEPTH = 4;
  localparam int INDEX_BITS = 5;

  // BEAT MAXIMUM
  logic signed [15:0]  tap [4];
  logic signed [15:0]  low_pair;
  logic signed [15:0]  high_pair;
  logic                low_index;
  logic                high_index;
  logic signed [15:0]  beat_best;
  logic [1:0]          beat_index;
  logic [2:0]          beat_number;
  logic                pair_valid;
  logic                pair_first;
  logic                pair_last;
  logic [2:0]          pair_beat;
  logic [1:0]          pair_quadrant;

  logic                stage_valid;
  logic                stage_first;
  logic                stage_last;
  logic [1:0]          stage_quadrant;
  logic signed [15:0]  stage_value;
  logic [INDEX_BITS-1:0] stage_index;

  logic signed [15:0]  best_value;
  logic [INDEX_BITS-1:0] best_index;
  logic                result_valid;
  logic [1:0]          result_quadrant;
  logic                detected;

  // QUEUE
  logic [5:0]          queue_zone [QUEUE_DEPTH];
  // Packed, since each entry's results are written by a process of their own
  logic [QUEUE_DEPTH-1:0][3:0][INDEX_BITS-1:0] queue_index;
  logic [QUEUE_DEPTH-1:0][3:0]                 queue_detected;
  logic [3:0]          queue_done [QUEUE_DEPTH];
  logic                queue_cleared [QUEUE_DEPTH];
  logic [1:0]          write_pointer;
  logic [1:0]          fill_pointer;
  logic [1:0]          head_pointer;
  logic [2:0]          queue_count;

  logic [1:0]          entry_age [QUEUE_DEPTH];  // place behind the head
  logic                releasing;
  logic [2:0]          step;          // reads at 0 to 3, writes at 4 to 7
  logic                move;
  logic                head_ready;
  logic                release_done;

  // GATED CLOCKS
  logic                pair_clk;
  logic                stage_clk;
  logic                best_clk;
  logic                zone_clk;
  logic                move_clk;
  logic                entry_clk;

  for (genvar i = 0; i < 4; i++) begin : gen_tap
    assign tap[i] = return_data[16*i +: 16];
  end

  // PAIR STAGE
  // Ties keep the lower tap, so every compare is strict. The stage gates of the tracker also run
  // in reset, so that the reset values load at a clock edge as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= return_valid;
    end
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (return_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_last <= 1'b0;
      pair_first <= 1'b1;
      beat_number <= 3'd0;
    end else begin
      pair_last <= return_record_last;
      pair_first <= (beat_number == 3'd0);
      beat_number <= return_record_last ? 3'd0 : beat_number + 3'd1;
    end
  end

  always_ff @(posedge pair_clk) begin
    low_index <= tap[1] > tap[0];
    low_pair <= (tap[1] > tap[0]) ? tap[1] : tap[0];
    high_index <= tap[3] > tap[2];
    high_pair <= (tap[3] > tap[2]) ? tap[3] : tap[2];
    pair_beat <= beat_number;
    pair_quadrant <= return_quadrant;
  end

  // BEAT STAGE
  always_comb begin
    if (high_pair > low_pair) begin
      beat_best = high_pair;
      beat_index = {1'b1, high_index};
    end else begin
      beat_best = low_pair;
      beat_index = {1'b0, low_index};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= pair_valid;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pair_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b1;
      stage_last <= 1'b0;
    end else begin
      stage_first <= pair_first;
      stage_last <= pair_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_value <= beat_best;
    stage_index <= {pair_beat, beat_index};
    stage_quadrant <= pair_quadrant;
  end

  // RECORD MAXIMUM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_quadrant <= 2'd0;
    end else begin
      result_valid <= stage_valid && stage_last;
      if (stage_valid && stage_last) begin
        result_quadrant <= stage_quadrant;
      end
    end
  end

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (stage_valid && (stage_first || (stage_value > best_value))),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_value <= stage_value;
    best_index <= stage_index;
  end

  assign detected = signed'({best_value[15], best_value}) >= signed'({1'b0, threshold});

  // RESULT QUEUE
  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      entry_age[e] = 2'(e) - head_pointer;
    end
  end

  assign queue_space = (queue_count != 3'(QUEUE_DEPTH));
  assign head_ready = (queue_count != 3'd0) && (&queue_done[head_pointer]) && queue_cleared[head_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      fill_pointer <= 2'd0;
      head_pointer <= 2'd0;
      queue_count <= 3'd0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        queue_done[e] <= 4'd0;
        queue_cleared[e] <= 1'b0;
      end
    end else begin
      queue_count <= queue_count + 3'(drain_start) - 3'(release_done);
      if (result_valid) begin
        queue_done[fill_pointer][result_quadrant] <= 1'b1;
        if (result_quadrant == 2'd3) begin
          fill_pointer <= fill_pointer + 2'd1;
        end
      end
      // Live entries hold consecutive zones, so each waits on its own bank.
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (clear_done[queue_zone[e][2:0]] && ({1'b0, entry_age[e]} < queue_count)) begin
          queue_cleared[e] <= 1'b1;
        end
      end
      if (drain_start) begin
        write_pointer <= write_pointer + 2'd1;
        queue_done[write_pointer] <= 4'd0;
        queue_cleared[write_pointer] <= 1'b0;
      end
      if (release_done) begin
        head_pointer <= head_pointer + 2'd1;
      end
    end
  end

  clock_gate u_zone_gate (
    .clk         (clk),
    .enable      (drain_start),
    .test_enable (scan_en),
    .gated_clk   (zone_clk)
  );

  // Constant indices keep these arrays as registers, each entry behind its own compare.
  always_ff @(posedge zone_clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (write_pointer == 2'(e)) begin
        queue_zone[e] <= drain_start_zone;
      end
    end
  end

  // Each entry's results have a gate of their own, open for the results of that entry.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_result
    logic result_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid && (fill_pointer == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      for (int q = 0; q < 4; q++) begin
        if (result_quadrant == 2'(q)) begin
          queue_index[e][q] <= best_index;
          queue_detected[e][q] <= detected;
        end
      end
    end
  end

  // RELEASE SEQUENCE
  // The four entries are read one partition a cycle, each moved as its data
  // return and written back from step 4 on. The register block waits all
  // along, so a register write to the zone lands after the release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      releasing <= 1'b0;
      step <= 3'd0;
    end else if (!releasing) begin
      releasing <= head_ready && enable;
      step <= 3'd0;
    end else begin
      releasing <= (step != 3'd7);
      step <= step + 3'd1;
    end
  end

  assign release_lock = releasing || (head_ready && enable);
  assign release_read = releasing && !step[2];
  assign release_write = releasing && step[2];
  assign release_done = releasing && (step == 3'd7);
  assign release_zone = queue_zone[head_pointer];
  assign move = releasing && (step >= 3'd3) && (step <= 3'd6);

  always_comb begin
    release_target = 4'd0;
    release_target[step[1:0]] = 1'b1;
  end

  // MOVES OF THE HEAD ENTRY
  // The two candidate moves of each record are registered at the first read
  // and shifted down one quadrant a move, so a move only picks one by the
  // lock state and adds.
  logic [3:0]             head_found;
  logic signed [3:0][6:0] search_move;  // lock 0
  logic signed [3:0][6:0] track_move;   // locks 1 to 3

  clock_gate u_move_gate (
    .clk         (clk),
    .enable      ((releasing && (step == 3'd0)) || move),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  always_ff @(posedge move_clk) begin
    if (releasing && (step == 3'd0)) begin
      for (int q = 0; q < 4; q++) begin
        automatic logic signed [6:0] offset = 7'(queue_index[head_pointer][q]) - 7'(TAPS / 2);
        head_found[q] <= queue_detected[head_pointer][q];
        search_move[q] <= queue_detected[head_pointer][q] ? {offset[6:2], 2'b00} : 7'(TAPS);
        track_move[q] <= queue_detected[head_pointer][q] ? offset : 7'd0;
      end
    end else begin
      head_found <= head_found >> 1;
      search_move <= search_move >> 7;
      track_move <= track_move >> 7;
    end
  end

  // NEW CENTER AND LOCK
  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    release_entry <= next_entry(read_entry, head_found[0], search_move[0], track_move[0]);
  end

  function automatic logic [12:0] next_entry(input logic [12:0] entry, input logic found, input logic signed [6:0] search, input logic signed [6:0] track);
    logic signed [12:0] moved;
    logic [1:0]         lock;
    logic [1:0]         next_lock;
    lock = entry[12:11];
    moved = 13'(entry[10:0]) + 13'((lock == 2'd0) ? search : track);
    if (lock == 2'd0) begin
      next_lock = found ? 2'd1 : 2'd0;
    end else if (found) begin
      next_lock = (lock == 2'd3) ? 2'd3 : lock + 2'd1;
    end else begin
      next_lock = lock - 2'd1;
    end
    if (moved < 0) begin
      moved = moved + 13'(PERIOD_QUARTERS);
    end else if (moved >= 13'(PERIOD_QUARTERS)) begin
      moved = moved - 13'(PERIOD_QUARTERS);
    end
    next_entry = {next_lock, moved[10:0]};
  endfunction

endmodule
