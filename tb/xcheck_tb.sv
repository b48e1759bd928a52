// Four-state check that no control output of sabine_corr is unknown after reset.
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import corr_score_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   ev_valid = '0;
  logic [7:0]   ev_ready;
  logic [191:0] ev_data = '0;
  logic         ro_valid;
  logic         ro_ready = 1'b0;
  logic         ro_last;
  logic [63:0]  ro_data;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic [9:0]   scan_out;

  sabine_corr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ev_valid  (ev_valid),
    .ev_ready  (ev_ready),
    .ev_data   (ev_data),
    .ro_valid  (ro_valid),
    .ro_ready  (ro_ready),
    .ro_last   (ro_last),
    .ro_data   (ro_data),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (10'h0),
    .scan_out  (scan_out)
  );

  real period_ns = 12.8;
  int  cycle = 0;
  int  errors = 0;
  int  frames = 0;
  bit  judge = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CONTROL OUTPUTS
  // judged from the second edge of reset on, in reset and after it
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      judge <= 1'b1;
    if (judge && $isunknown({ev_ready, ro_valid, ro_last, reg_ack, scan_out})) begin
      errors++;
      if (errors <= 10)
        $display("ERROR cycle %0d: unknown control output: ev_ready %b ro_valid %b ro_last %b reg_ack %b scan_out %b",
                 cycle, ev_ready, ro_valid, ro_last, reg_ack, scan_out);
    end
    if (ro_valid === 1'b1 && ro_ready && ro_last === 1'b1)
      frames <= frames + 1;
  end

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    do
      @(posedge clk);
    while (reg_ack !== 1'b1 && cycle < 20000);
    @(negedge clk);
    reg_req = 1'b0;
  endtask

  // LANES
  // one frame with a photon or a marker in every zone
  logic [23:0] words [8][$];

  always @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (ev_valid[lane] && ev_ready[lane] === 1'b1)
        ev_valid[lane] <= 1'b0;
      if ((!ev_valid[lane] || ev_ready[lane] === 1'b1) && words[lane].size() > 0 && rst_n) begin
        ev_valid[lane] <= 1'b1;
        ev_data[24 * lane +: 24] <= words[lane].pop_front();
      end
    end
  end

  initial begin
    logic [511:0] chips;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int zone = 0; zone < 64; zone++)
      for (int lane = 0; lane < 8; lane++)
        words[lane].push_back(event_word(1'b1, zone, (zone + lane) % 3 == 0 ? MARKER : 40 * zone + lane));
    chips = m_sequence();
    for (int w = 0; w < 16; w++)
      reg_write(CODE_BASE + w, chips[32 * w +: 32]);
    for (int g = 0; g < 256; g++) begin
      reg_write(ZONE_SEL, g);
      reg_write(ZONE_DATA, g * 7);
    end
    reg_write(CTRL, 1);
    @(negedge clk);
    ro_ready = 1'b1;
    while (frames == 0 && cycle < 30000)
      @(posedge clk);
    repeat (50) @(posedge clk);
    $display("%0d cycles, %0d frame read out", cycle, frames);
    if (frames == 0) begin
      errors++;
      $display("ERROR: no frame was read out");
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL (%0d cycles with an unknown control output)", errors);
    @(negedge clk);
    $finish;
  end

endmodule
