// Frame sequencer: bank clear, arming, zone closes, drain and record clears.
module top_sequencer
  import corr_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            enable,

  // BANK STATE
  input  logic [7:0]      final_event,
  input  logic [7:0][5:0] final_zone,
  input  logic [7:0][1:0] final_quadrant,
  input  logic [7:0]      quiet,
  input  logic [7:0]      clear_busy,
  input  logic [7:0]      clear_done,
  output logic [7:0]      hold,

  // CLEAR COMMANDS
  output logic [7:0]      clear_start,
  output logic            clear_full,
  output logic [2:0]      clear_zone_high,

  // DRAIN ADDRESS REGISTER
  output logic            issue_valid,
  output logic [2:0]      issue_bank,
  output logic [8:0]      issue_addr,
  output logic [1:0]      issue_quadrant,
  output logic            issue_record_last,
  output logic            issue_frame_last,

  // READOUT CREDITS AND PEAK TRACKER
  input  logic            fifo_pop,
  input  logic            queue_space,
  output logic            drain_start,   // first beat of a zone, for the tracker
  output logic [5:0]      drain_start_zone,

  // ARMING
  output logic            arm_request,
  output logic [5:0]      arm_zone,
  input  logic            arm_grant,

  // STATUS
  output logic            bank_clear_done,
  output logic [5:0]      next_zone
);

  typedef enum logic [1:0] {
    START,
    CLEARING,
    ARMING,
    RUNNING
  } phase_t;

  phase_t      phase;
  logic [7:0]  banks_cleared;
  logic [3:0]  closed [64];
  logic [5:0]  zone;                     // zone being drained
  logic [1:0]  quadrant;
  logic [2:0]  beat;
  logic [3:0]  credits;
  logic        last_issued;              // last beat of a zone went out at the last edge
  logic [2:0]  last_bank;
  logic [5:0]  issue_zone;

  logic [5:0]  following_zone;
  logic        zone_closed;              // registered, closes show a cycle late
  logic        zone_closed_now;
  logic        current_ready;
  logic        following_ready;
  logic        following_closed;
  logic [2:0]  bank;
  logic        first_beat;
  logic        last_beat;
  logic        issue;
  logic [8:0]  beat_addr;

  assign bank = zone[2:0];
  assign following_zone = zone + 6'd1;
  assign zone_closed_now = &closed[zone];
  assign following_closed = &closed[following_zone];
  assign first_beat = (quadrant == 2'd0) && (beat == 3'd0);
  assign last_beat = (quadrant == 2'd3) && (beat == 3'(BEATS - 1));
  assign beat_addr = 9'({quadrant, zone[5:3]} * WORDS) + 9'({beat, 1'b0});

  // DRAIN ISSUE
  // A beat goes out only while the bank is held and quiet, so no flush
  // write is still due, and against a free readout FIFO entry.
  assign issue = (phase != START) && (phase != CLEARING) && zone_closed && hold[bank] && quiet[bank] && !clear_busy[bank] && (credits != 4'd0) && (!first_beat || queue_space);

  // PHASE AND BANK CLEAR AFTER RESET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= START;
      banks_cleared <= 8'd0;
      bank_clear_done <= 1'b0;
      arm_zone <= 6'd0;
    end else begin
      case (phase)
        START: begin
          phase <= CLEARING;
        end
        CLEARING: begin
          banks_cleared <= banks_cleared | clear_done;
          if (&(banks_cleared | clear_done)) begin
            phase <= ARMING;
            bank_clear_done <= 1'b1;
          end
        end
        ARMING: begin
          if (arm_grant) begin
            arm_zone <= arm_zone + 6'd1;
            if (arm_zone == 6'd63) begin
              phase <= RUNNING;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign arm_request = (phase == ARMING) && enable;

  // ZONE CLOSES
  // Zones z, z + 8 and so on close at bank z % 8 and share that bank's clock gate, which opens
  // for the bank's close events, for the clear after a drain and in reset.
  for (genvar k = 0; k < 8; k++) begin : gen_close
    logic       close_clk;
    logic [3:0] zones [8];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (final_event[k] || (last_issued && (issue_zone[2:0] == 3'(k))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (close_clk)
    );

    always_ff @(posedge close_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int j = 0; j < 8; j++) begin
          zones[j] <= 4'd0;
        end
      end else begin
        for (int j = 0; j < 8; j++) begin
          for (int q = 0; q < 4; q++) begin
            if (final_event[k] && (final_zone[k] == 6'(8 * j + k)) && (final_quadrant[k] == 2'(q))) begin
              zones[j][q] <= 1'b1;
            end
          end
          if (last_issued && (issue_zone == 6'(8 * j + k))) begin
            zones[j] <= 4'd0;
          end
        end
      end
    end

    for (genvar j = 0; j < 8; j++) begin : gen_zone
      assign closed[8 * j + k] = zones[j];
    end
  end

  // DRAIN WALK AND CREDITS
  // At the last beat of a zone the flag moves on to the next zone, so a
  // closed zone follows without a gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_closed <= 1'b0;
      zone <= 6'd0;
      quadrant <= 2'd0;
      beat <= 3'd0;
      credits <= 4'(FIFO_DEPTH);
      last_issued <= 1'b0;
      last_bank <= 3'd0;
    end else begin
      credits <= credits - 4'(issue) + 4'(fifo_pop);
      zone_closed <= (issue && last_beat) ? following_closed : zone_closed_now;
      last_issued <= issue && last_beat;
      if (issue) begin
        last_bank <= bank;
        if (beat == 3'(BEATS - 1)) begin
          beat <= 3'd0;
          quadrant <= quadrant + 2'd1;
          if (quadrant == 2'd3) begin
            zone <= following_zone;
          end
        end else begin
          beat <= beat + 3'd1;
        end
      end
    end
  end

  // BANK HOLDS
  // The hold covers the drain, the next closed zone and the two cycles
  // until the bank's own clear is busy. A zone that has no tracker entry
  // yet holds no bank, because the flushes of other zones must go on while
  // releases wait for the enable bit.
  assign current_ready = zone_closed && (!first_beat || queue_space);
  assign following_ready = following_closed && !first_beat && queue_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 8'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        hold[k] <= (phase == ARMING || phase == RUNNING) && (((bank == 3'(k)) && current_ready) || ((following_zone[2:0] == 3'(k)) && following_ready) || (last_issued && (last_bank == 3'(k))) || clear_start[k]);
      end
    end
  end

  // CLEAR COMMANDS
  // A record clear starts one edge after the last drain beat, so its first
  // port 0 write follows the last drain read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_start <= 8'd0;
      clear_full <= 1'b0;
      clear_zone_high <= 3'd0;
    end else begin
      clear_start <= 8'd0;
      clear_full <= 1'b0;
      if (phase == START) begin
        clear_start <= 8'hFF;
        clear_full <= 1'b1;
      end else if (last_issued) begin
        clear_start[last_bank] <= 1'b1;
        clear_zone_high <= issue_zone[5:3];
      end
    end
  end

  // ADDRESS REGISTER AND TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_record_last <= 1'b0;
      issue_frame_last <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      issue_valid <= issue;
      issue_record_last <= issue && (beat == 3'(BEATS - 1));
      issue_frame_last <= issue && last_beat && (zone == 6'd63);
      drain_start <= issue && first_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_bank <= bank;
      issue_addr <= beat_addr;
      issue_quadrant <= quadrant;
      issue_zone <= zone;
    end
  end

  assign drain_start_zone = issue_zone;
  assign next_zone = zone;

endmodule
