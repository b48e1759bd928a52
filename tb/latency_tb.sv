// Flush and drain latency of every bank, measured inside sabine_corr.
module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import corr_score_pkg::*;

  localparam int TAPS = corr_pkg::TAPS;
  localparam int WORDS = TAPS / 2;
  localparam int BOUND = 6;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   ev_valid = '0;
  logic [7:0]   ev_ready;
  logic [191:0] ev_data = '0;
  logic         ro_valid;
  logic         ro_ready = 1'b1;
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

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // PROBES
  // names from the top's RTL: flush links, port 0 of each bank, the drain issue register
  logic [3:0]       fl_valid;
  logic [3:0]       fl_ready;
  logic [3:0][5:0]  fl_zone;
  logic [3:0][2:0]  fl_beat;
  logic [7:0]       port0_enable;
  logic [7:0]       port0_write;
  logic [7:0][8:0]  port0_addr;
  logic             issue_valid;
  logic [2:0]       issue_bank;

  assign fl_valid = dut.fl_valid;
  assign fl_ready = dut.fl_ready;
  assign fl_zone = dut.fl_zone;
  assign fl_beat = dut.fl_beat;
  assign port0_enable = dut.bank_port0_enable;
  assign port0_write = dut.bank_port0_write;
  assign port0_addr = dut.bank_port0_addr;
  assign issue_valid = dut.issue_valid;
  assign issue_bank = dut.issue_bank;

  // FLUSH BEATS
  // each beat that leaves a partition waits for the write of its second word
  int pending_edge [8][$];
  int pending_addr [8][$];
  int flush_worst [8] = '{default: 0};
  int flush_beats [8] = '{default: 0};
  int last_beat [4] = '{default: 0};

  always @(posedge clk) begin
    if (rst_n) begin
      for (int q = 0; q < 4; q++)
        if (fl_valid[q] && fl_ready[q]) begin
          int bank;
          bank = fl_zone[q] % 8;
          // a lone beat 7 closes a zone without photons and writes nothing
          if (!(fl_beat[q] == 3'd7 && last_beat[q] != 6)) begin
            pending_edge[bank].push_back(cycle);
            pending_addr[bank].push_back(((64 * q + fl_zone[q]) >> 3) * WORDS + 2 * fl_beat[q] + 1);
          end
          last_beat[q] = fl_beat[q];
        end
      for (int k = 0; k < 8; k++)
        if (port0_enable[k] && port0_write[k])
          for (int i = 0; i < pending_addr[k].size(); i++)
            if (pending_addr[k][i] == port0_addr[k]) begin
              note_flush(k, cycle - pending_edge[k][i]);
              pending_addr[k].delete(i);
              pending_edge[k].delete(i);
              break;
            end
      for (int k = 0; k < 8; k++)
        if (pending_edge[k].size() > 0 && cycle - pending_edge[k][0] > 4 * BOUND) begin
          fail($sformatf("bank %0d: flush beat of edge %0d never written", k, pending_edge[k][0]));
          pending_edge[k].delete(0);
          pending_addr[k].delete(0);
        end
    end
  end

  task automatic note_flush(int bank, int edges);
    flush_beats[bank]++;
    if (edges > flush_worst[bank])
      flush_worst[bank] = edges;
    if (edges > BOUND)
      fail($sformatf("bank %0d: flush beat written %0d cycles after its transfer", bank, edges));
  endtask

  // DRAIN READS
  // with ro_ready high every cycle with ro_valid shows a new beat
  int issue_edge [$];
  int issue_from [$];
  int drain_worst [8] = '{default: 0};
  int drain_beats [8] = '{default: 0};

  always @(posedge clk) begin
    if (rst_n) begin
      if (issue_valid) begin
        issue_edge.push_back(cycle);
        issue_from.push_back(issue_bank);
      end
      if (ro_valid && ro_ready) begin
        if (issue_edge.size() == 0)
          fail("readout beat without a drain read");
        else begin
          int edges;
          int bank;
          edges = cycle - issue_edge.pop_front();
          bank = issue_from.pop_front();
          drain_beats[bank]++;
          if (edges > drain_worst[bank])
            drain_worst[bank] = edges;
          if (edges > BOUND)
            fail($sformatf("bank %0d: drain read reached the pins %0d cycles after its address", bank, edges));
        end
      end
    end
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // REGISTER PORT
  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    do
      @(posedge clk);
    while (reg_ack !== 1'b1);
    @(negedge clk);
    reg_req = 1'b0;
  endtask

  // LANES
  // all eight lanes in lockstep, so four partitions flush into one bank together
  logic [23:0] words [8][$];
  bit          lanes_go = 1'b0;

  always @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (ev_valid[lane] && ev_ready[lane])
        ev_valid[lane] <= 1'b0;
      if ((!ev_valid[lane] || ev_ready[lane]) && words[lane].size() > 0 && lanes_go) begin
        ev_valid[lane] <= 1'b1;
        ev_data[24 * lane +: 24] <= words[lane].pop_front();
      end
    end
  end

  initial begin
    logic [511:0] chips;
    int stall;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    chips = m_sequence();
    for (int w = 0; w < 16; w++)
      reg_write(CODE_BASE + w, chips[32 * w +: 32]);
    reg_write(CTRL, 1);
    for (int frame = 0; frame < 2; frame++)
      for (int zone = 0; zone < 64; zone++)
        for (int lane = 0; lane < 8; lane++)
          for (int i = 0; i < 24; i++)
            words[lane].push_back(event_word(i == 23, zone, (97 * i + 13 * zone + lane) % 2044));
    repeat (600) @(posedge clk);
    lanes_go = 1'b1;

    stall = 0;
    while (stall < 3000) begin
      @(posedge clk);
      stall = (ev_valid != 0 || ro_valid) ? 0 : stall + 1;
      if (cycle > 200000) begin
        fail("watchdog: traffic never ended");
        break;
      end
    end

    for (int k = 0; k < 8; k++) begin
      $display("bank %0d: %0d flush beats, %0d drain reads", k, flush_beats[k], drain_beats[k]);
      $display("FIGURE flush_latency_bank%0d %0d", k, flush_worst[k]);
      $display("FIGURE drain_latency_bank%0d %0d", k, drain_worst[k]);
      if (flush_beats[k] == 0 || drain_beats[k] == 0)
        fail($sformatf("bank %0d: %0d flush beats and %0d drain reads seen", k, flush_beats[k], drain_beats[k]));
      if (flush_worst[k] != flush_worst[0] || drain_worst[k] != drain_worst[0])
        fail($sformatf("bank %0d latency %0d and %0d differs from bank 0 (%0d and %0d)", k, flush_worst[k],
                       drain_worst[k], flush_worst[0], drain_worst[0]));
    end
    if (errors == 0)
      $display("LATENCY PASS");
    else
      $error("LATENCY FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
