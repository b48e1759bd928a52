// Round-robin flush arbiter and scheduler of one bank.
module top_bank_arbiter
  import corr_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // REQUESTS FROM THE PARTITION LINKS
  input  logic [3:0]      fl_valid,
  input  logic [3:0][5:0] fl_zone,
  input  logic [3:0][2:0] fl_beat,
  input  logic [3:0]      fl_final,
  input  logic [3:0]      fl_ready,      // grants already on the links
  input  logic [3:0]      taken,

  // BANK OWNERS OF HIGHER PRIORITY
  input  logic            hold,          // drain pending at this bank
  input  logic            clear_busy,

  // GRANT AND SELECT
  output logic [3:0]      grant_next,
  output logic [1:0]      owner,
  output logic            word_valid,    // bank request loads a flush word
  output logic [8:0]      word_addr,
  output logic            quiet,         // last flush write is done
  output logic            flushing,      // a flush of beats holds the link

  // ZONE CLOSE
  output logic            final_event,
  output logic [5:0]      final_zone,
  output logic [1:0]      final_quadrant
);

  localparam int FLUSH_CYCLES = 2 * BEATS;
  localparam int QUIET_COUNT = FLUSH_CYCLES + 2;

  logic [4:0] count;                     // cycles since the grant
  logic [3:0] word_index;
  logic [1:0] grant_owner;
  logic [1:0] last_winner;
  logic [3:0] request;
  logic [3:0] rotated;
  logic [1:0] offset;
  logic [1:0] winner;
  logic       may_grant;
  logic       grant;
  logic       winner_lone;
  logic       word_clk;

  // REQUESTS
  // A link that is being granted or has just been served is masked for a
  // cycle, because its output may still show the old beat.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      request[p] = fl_valid[p] && (fl_zone[p][2:0] == BANK[2:0]) && !fl_ready[p] && !taken[p];
    end
  end

  // ROUND ROBIN
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rotated[i] = request[2'(last_winner + 2'(i) + 2'd1)];
    end
    offset = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (rotated[i]) begin
        offset = 2'(i);
      end
    end
    winner = last_winner + offset + 2'd1;
  end

  assign may_grant = (count >= 5'(FLUSH_CYCLES - 1)) && !hold && !clear_busy;
  assign grant = may_grant && (|request);
  assign winner_lone = fl_final[winner] && (fl_beat[winner] == EMPTY_BEAT);

  // GRANT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'(QUIET_COUNT);
      grant_owner <= 2'd0;
      last_winner <= 2'd3;
      final_event <= 1'b0;
      final_zone <= 6'd0;
      final_quadrant <= 2'd0;
    end else begin
      final_event <= grant && fl_final[winner];
      if (grant) begin
        count <= winner_lone ? 5'(QUIET_COUNT - 1) : 5'd0;
        grant_owner <= winner;
        last_winner <= winner;
        final_zone <= fl_zone[winner];
        final_quadrant <= winner;
      end else if (count != 5'(QUIET_COUNT)) begin
        count <= count + 5'd1;
      end
    end
  end

  // LINK READY
  // Beat b is taken at the edge 2b + 1 after the grant.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant_next[p] = (grant && (winner == 2'(p))) || (count[0] && (count <= 5'(FLUSH_CYCLES - 3)) && (grant_owner == 2'(p)));
    end
  end

  // BANK REQUEST
  // The words of a flush load the bank request from the edge after beat 0
  // is taken. They have their own counter because the next grant comes
  // before the last word is loaded. The links carry sums only, so the word
  // address is counted here from the granted partition and zone.
  // These registers load only while a flush's words are counted, and in reset.
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      ((count == 5'd0) || word_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_index <= 4'd0;
      owner <= 2'd0;
    end else begin
      if (count == 5'd0) begin
        word_valid <= 1'b1;
        word_index <= 4'd0;
        owner <= grant_owner;
      end else begin
        word_valid <= (word_index != 4'(FLUSH_CYCLES - 1));
        word_index <= word_index + 4'd1;
      end
    end
  end

  always_ff @(posedge word_clk) begin
    if (count == 5'd0) begin
      word_addr <= 9'({grant_owner, final_zone[5:3]} * WORDS);
    end else begin
      word_addr <= word_addr + 9'd1;
    end
  end
  assign quiet = (count == 5'(QUIET_COUNT));
  assign flushing = (count < 5'(FLUSH_CYCLES));

endmodule
