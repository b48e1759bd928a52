// Read-add-write, drain and clear pipeline beside one bank.
module top_bank_pipe
  import corr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // FLUSH WORDS FROM THE CROSSBAR
  input  logic             word_valid,
  input  logic [8:0]       word_addr,
  input  logic [1:0]       owner,
  input  logic [3:0][23:0] link_word,

  // DRAIN AND CLEAR FROM THE SEQUENCER
  input  logic             drain_valid,
  input  logic [8:0]       drain_addr,
  input  logic             clear_start,
  input  logic             clear_full,    // all 512 words, after reset
  input  logic [2:0]       clear_zone_high,

  // SRAM PORTS
  output logic             port0_enable,
  output logic             port0_write,
  output logic [8:0]       port0_addr,
  output logic [31:0]      port0_wdata,
  input  logic [31:0]      port0_rdata,
  output logic             port1_enable,
  output logic [8:0]       port1_addr,
  input  logic [31:0]      port1_rdata,

  // RETURN CHAIN AND SEQUENCER
  output logic             read_valid,
  input  logic [63:0]      return_in,
  output logic [63:0]      return_out,
  output logic             clear_busy,
  output logic             clear_done
);

  logic        gated_clk;
  logic        clock_enable;

  logic        request_flush;
  logic        request_drain;
  logic        memory_flush;
  logic        memory_drain;
  logic        add_valid;

  logic [8:0]  request_addr;
  logic [23:0] request_sums;
  logic [8:0]  memory_addr;
  logic [23:0] memory_sums;
  logic [8:0]  add_addr;
  logic [23:0] add_sums;
  logic [31:0] read0;                   // beside port 0's edge
  logic [31:0] read1;                   // beside port 1's edge, the far side from the band

  logic        clear_last;
  logic [8:0]  clear_addr;
  logic [3:0]  clear_word;
  logic [1:0]  clear_record;
  logic        clear_all;

  logic [31:0] sum_word;

  // CLOCK GATE
  assign clock_enable = word_valid || drain_valid || clear_start || request_flush || request_drain || memory_flush || memory_drain || clear_busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // STAGE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_flush <= 1'b0;
      request_drain <= 1'b0;
      memory_flush <= 1'b0;
      memory_drain <= 1'b0;
      add_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      request_flush <= word_valid;
      request_drain <= drain_valid;
      memory_flush <= request_flush;
      memory_drain <= request_drain;
      add_valid <= memory_flush;
      read_valid <= memory_drain;
    end
  end

  // REQUEST, SUM AND READ DATA REGISTERS
  always_ff @(posedge gated_clk) begin
    if (word_valid) begin
      request_addr <= word_addr;
      request_sums <= link_word[owner];
    end else begin
      request_addr <= drain_addr;
      request_sums <= 24'd0;
    end
    memory_addr <= request_addr;
    memory_sums <= request_sums;
    add_addr <= memory_addr;
    add_sums <= memory_sums;
    read0 <= port0_rdata;
    read1 <= port1_rdata;
  end

  // SATURATING ADD
  function automatic logic [15:0] saturate_add(input logic [15:0] count, input logic [11:0] sum);
    logic [16:0] total;
    total = {count[15], count} + {{5{sum[11]}}, sum};
    if (total[16] != total[15]) begin
      saturate_add = total[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      saturate_add = total[15:0];
    end
  endfunction

  assign sum_word = {saturate_add(read1[31:16], add_sums[23:12]), saturate_add(read1[15:0], add_sums[11:0])};

  // CLEAR WALK
  assign clear_last = clear_all ? (clear_addr == 9'd511) : ((clear_record == 2'd3) && (clear_word == 4'(WORDS - 1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_busy && clear_last;
      if (clear_start) begin
        clear_busy <= 1'b1;
      end else if (clear_last) begin
        clear_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear_start) begin
      clear_all <= clear_full;
      clear_addr <= clear_full ? 9'd0 : 9'(clear_zone_high * WORDS);
      clear_word <= 4'd0;
      clear_record <= 2'd0;
    end else if (clear_busy) begin
      if (clear_all || (clear_word != 4'(WORDS - 1))) begin
        clear_addr <= clear_addr + 9'd1;
        clear_word <= clear_word + 4'd1;
      end else begin
        clear_addr <= clear_addr + 9'(7 * WORDS + 1);
        clear_word <= 4'd0;
        clear_record <= clear_record + 2'd1;
      end
    end
  end

  // SRAM PORTS
  // Only one of the flush write, the clear and the drain uses port 0 in a
  // cycle, since the arbiter and the sequencer keep them apart.
  assign port0_enable = add_valid || clear_busy || request_drain;
  assign port0_write = add_valid || clear_busy;
  assign port0_addr = add_valid ? add_addr : (clear_busy ? clear_addr : request_addr);
  assign port0_wdata = add_valid ? sum_word : 32'd0;
  assign port1_enable = request_flush || request_drain;
  assign port1_addr = request_drain ? {request_addr[8:1], 1'b1} : request_addr;

  // RETURN CHAIN
  // The read data are zero except in the cycle after this bank's drain read,
  // so the banks share one OR chain to the return register.
  assign return_out = return_in | ({64{read_valid}} & {read1, read0});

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

  port0_single_owner : assert property (@(posedge clk) disable iff (checks_off)
    !(add_valid && (clear_busy || request_drain)) && !(clear_busy && request_drain));

  port1_single_owner : assert property (@(posedge clk) disable iff (checks_off)
    !(request_flush && request_drain));

endmodule
