// Sabine-CORR top: four partitions, the tap-count banks and the frame logic.
module sabine_corr
  import corr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // EVENT LANES
  input  logic [7:0]   ev_valid,
  output logic [7:0]   ev_ready,
  input  logic [191:0] ev_data,

  // READOUT STREAM
  output logic         ro_valid,
  input  logic         ro_ready,
  output logic [63:0]  ro_data,
  output logic         ro_last,

  // REGISTER PORT
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,          // chains 8 and 9 start in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  // RESET
  logic rst_sync_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_sync_n)
  );

  // PARTITIONS
  logic [3:0]       fl_valid;
  logic [3:0]       fl_ready;
  logic [3:0][47:0] fl_data;
  logic [3:0][5:0]  fl_zone;
  logic [3:0][2:0]  fl_beat;
  logic [3:0]       fl_final;
  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic             cfg_arm;
  logic [6:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0][1:0]  cfg_lane_error;

  corr_quad u_quad0 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .ev_valid       (ev_valid[1:0]),
    .ev_ready       (ev_ready[1:0]),
    .ev_data        (ev_data[47:0]),
    .fl_valid       (fl_valid[0]),
    .fl_ready       (fl_ready[0]),
    .fl_data        (fl_data[0]),
    .fl_zone        (fl_zone[0]),
    .fl_beat        (fl_beat[0]),
    .fl_final       (fl_final[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_write      (cfg_write),
    .cfg_arm        (cfg_arm),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[0]),
    .cfg_lane_error (cfg_lane_error[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  corr_quad u_quad1 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .ev_valid       (ev_valid[3:2]),
    .ev_ready       (ev_ready[3:2]),
    .ev_data        (ev_data[95:48]),
    .fl_valid       (fl_valid[1]),
    .fl_ready       (fl_ready[1]),
    .fl_data        (fl_data[1]),
    .fl_zone        (fl_zone[1]),
    .fl_beat        (fl_beat[1]),
    .fl_final       (fl_final[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_write      (cfg_write),
    .cfg_arm        (cfg_arm),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[1]),
    .cfg_lane_error (cfg_lane_error[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  corr_quad u_quad2 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .ev_valid       (ev_valid[5:4]),
    .ev_ready       (ev_ready[5:4]),
    .ev_data        (ev_data[143:96]),
    .fl_valid       (fl_valid[2]),
    .fl_ready       (fl_ready[2]),
    .fl_data        (fl_data[2]),
    .fl_zone        (fl_zone[2]),
    .fl_beat        (fl_beat[2]),
    .fl_final       (fl_final[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_write      (cfg_write),
    .cfg_arm        (cfg_arm),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[2]),
    .cfg_lane_error (cfg_lane_error[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  corr_quad u_quad3 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .ev_valid       (ev_valid[7:6]),
    .ev_ready       (ev_ready[7:6]),
    .ev_data        (ev_data[191:144]),
    .fl_valid       (fl_valid[3]),
    .fl_ready       (fl_ready[3]),
    .fl_data        (fl_data[3]),
    .fl_zone        (fl_zone[3]),
    .fl_beat        (fl_beat[3]),
    .fl_final       (fl_final[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_write      (cfg_write),
    .cfg_arm        (cfg_arm),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[3]),
    .cfg_lane_error (cfg_lane_error[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  // TOP SCAN CHAINS
  // Chains 8 and 9 are stitched in the layout.
  assign scan_out[9:8] = 2'b00;

  // LINK ENTRIES
  // Each entry sits south of its partition and sends a beat to the banks as
  // two 24-bit words, one a cycle.
  logic [3:0][23:0] link_word;
  logic [3:0]       taken;
  logic [3:0][7:0]  link_grant;          // partition, bank
  logic [7:0][3:0]  grant_next;          // bank, partition

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) begin
        link_grant[p][k] = grant_next[k][p];
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_link
    top_link_entry u_link (
      .clk        (clk),
      .rst_n      (rst_sync_n),
      .scan_en    (scan_en),
      .fl_valid   (fl_valid[p]),
      .fl_data    (fl_data[p]),
      .fl_ready   (fl_ready[p]),
      .grant_next (link_grant[p]),
      .link_word  (link_word[p]),
      .taken      (taken[p])
    );
  end

  // SEQUENCER
  logic            enable;
  logic [15:0]     threshold;
  logic [7:0]      final_event;
  logic [7:0][5:0] final_zone;
  logic [7:0][1:0] final_quadrant;
  logic [7:0]      quiet;
  logic [7:0]      clear_busy;
  logic [7:0]      clear_done;
  logic [7:0]      hold;
  logic [7:0]      clear_start;
  logic            clear_full;
  logic [2:0]      clear_zone_high;
  logic            issue_valid;
  logic [2:0]      issue_bank;
  logic [8:0]      issue_addr;
  logic [1:0]      issue_quadrant;
  logic            issue_record_last;
  logic            issue_frame_last;
  logic            fifo_pop;
  logic            queue_space;
  logic            drain_start;
  logic [5:0]      drain_start_zone;
  logic            arm_request;
  logic [5:0]      arm_zone;
  logic            arm_grant;
  logic            bank_clear_done;
  logic [5:0]      next_zone;

  top_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .enable            (enable),
    .final_event       (final_event),
    .final_zone        (final_zone),
    .final_quadrant    (final_quadrant),
    .quiet             (quiet),
    .clear_busy        (clear_busy),
    .clear_done        (clear_done),
    .hold              (hold),
    .clear_start       (clear_start),
    .clear_full        (clear_full),
    .clear_zone_high   (clear_zone_high),
    .issue_valid       (issue_valid),
    .issue_bank        (issue_bank),
    .issue_addr        (issue_addr),
    .issue_quadrant    (issue_quadrant),
    .issue_record_last (issue_record_last),
    .issue_frame_last  (issue_frame_last),
    .fifo_pop          (fifo_pop),
    .queue_space       (queue_space),
    .drain_start       (drain_start),
    .drain_start_zone  (drain_start_zone),
    .arm_request       (arm_request),
    .arm_zone          (arm_zone),
    .arm_grant         (arm_grant),
    .bank_clear_done   (bank_clear_done),
    .next_zone         (next_zone)
  );

  // BANK ARBITERS AND PIPELINES
  logic [7:0]       bank_port0_enable;
  logic [7:0]       bank_port0_write;
  logic [7:0][8:0]  bank_port0_addr;
  logic [7:0][31:0] bank_port0_wdata;
  logic [7:0][31:0] bank_port0_rdata;
  logic [7:0]       bank_port1_enable;
  logic [7:0][8:0]  bank_port1_addr;
  logic [7:0][31:0] bank_port1_rdata;
  logic [7:0]       read_valid;
  logic [7:0][63:0] return_in;
  logic [7:0][63:0] return_out;
  logic [7:0]       word_valid;
  logic [7:0][8:0]  word_addr;
  logic [7:0][1:0]  owner;
  logic [7:0]       flushing;

  for (genvar k = 0; k < 8; k++) begin : gen_bank
    top_bank_arbiter #(
      .BANK (k)
    ) u_arbiter (
      .clk            (clk),
      .rst_n          (rst_sync_n),
      .scan_en        (scan_en),
      .fl_valid       (fl_valid),
      .fl_zone        (fl_zone),
      .fl_beat        (fl_beat),
      .fl_final       (fl_final),
      .fl_ready       (fl_ready),
      .taken          (taken),
      .hold           (hold[k]),
      .clear_busy     (clear_busy[k]),
      .grant_next     (grant_next[k]),
      .owner          (owner[k]),
      .word_valid     (word_valid[k]),
      .word_addr      (word_addr[k]),
      .quiet          (quiet[k]),
      .flushing       (flushing[k]),
      .final_event    (final_event[k]),
      .final_zone     (final_zone[k]),
      .final_quadrant (final_quadrant[k])
    );

    top_bank_pipe u_pipe (
      .clk             (clk),
      .rst_n           (rst_sync_n),
      .scan_en         (scan_en),
      .word_valid      (word_valid[k]),
      .word_addr       (word_addr[k]),
      .owner           (owner[k]),
      .link_word       (link_word),
      .drain_valid     (issue_valid && (issue_bank == 3'(k))),
      .drain_addr      (issue_addr),
      .clear_start     (clear_start[k]),
      .clear_full      (clear_full),
      .clear_zone_high (clear_zone_high),
      .port0_enable    (bank_port0_enable[k]),
      .port0_write     (bank_port0_write[k]),
      .port0_addr      (bank_port0_addr[k]),
      .port0_wdata     (bank_port0_wdata[k]),
      .port0_rdata     (bank_port0_rdata[k]),
      .port1_enable    (bank_port1_enable[k]),
      .port1_addr      (bank_port1_addr[k]),
      .port1_rdata     (bank_port1_rdata[k]),
      .read_valid      (read_valid[k]),
      .return_in       (return_in[k]),
      .return_out      (return_out[k]),
      .clear_busy      (clear_busy[k]),
      .clear_done      (clear_done[k])
    );
  end

  // BANKS
  // The layout finds the memories as u_bank0 to u_bank7, row A 0 to 3.
  sram_bank u_bank0 (
    .clk             (clk),
    .port0_enable    (bank_port0_enable[0]),
    .port0_write     (bank_port0_write[0]),
    .port0_byte_mask (4'hF),
    .port0_addr      (bank_port0_addr[0]),
    .port0_wdata     (bank_port0_wdata[0]),
    .port0_rdata     (bank_port0_rdata[0]),
    .port1_enable    (bank_port1_enable[0]),
    .port1_addr      (bank_port1_addr[0]),
    .port1_rdata     (bank_port1_rdata[0])
  );

  sram_bank u_bank1 (
    .clk             (clk),
    .port0_enable    (bank_port0_enable[1]),
    .port0_write     (bank_port0_write[1]),
    .port0_byte_mask (4'hF),
    .port0_addr      (bank_port0_addr[1]),
    .port0_wdata     (bank_port0_wdata[1]),
    .port0_rdata     (bank_port0_rdata[1]),
    .port1_enable    (bank_port1_enable[1]),
    .port1_addr      (bank_port1_addr[1]),
    .port1_rdata     (bank_port1_rdata[1])
  );

  sram_bank u_bank2 (
    .clk             (clk),
    .port0_enable    (bank_port0_enable[2]),
    .port0_write     (bank_port0_write[2]),
    .port0_byte_mask (4'hF),
    .port0_addr      (bank_port0_addr[2]),
    .port0_wdata     (bank_port0_wdata[2]),
    .port0_rdata     (bank_port0_rdata[2]),
    .port1_enable    (bank_port1_enable[2]),
    .port1_addr      (bank_port1_addr[2]),
    .port1_rdata     (bank_port1_rdata[2])
  );

  sram_bank u_bank3 (
    .clk             (clk),
    .port0_enable    (bank_port0_enable[3]),
    .port0_write     (bank_port0_write[3]),
    .port0_byte_mask (4'hF),
    .port0_addr      (bank_port0_addr[3]),
    .port0_wdata     (bank_port0_wdata[3]),
    .port0_rdata     (bank_port0_rdata[3]),
    .port1_enable    (bank_port1_enable[3]),
    .port1_addr      (bank_port1_addr[3]),
    .port1_rdata     (bank_port1_rdata[3])
  );

  sram_bank u_bank4 (
    .clk             (clk),
    .port0_enable    (bank_port0_enable[4]),
    .port0_write     (bank_port0_write[4]),
    .port0_byte_mask (4'hF),
    .port0_addr      (bank_port0_addr[4]),
    .port0_wdata     (bank_port0_wdata[4]),
    .port0_rdata     (bank_port0_rdata[4]),
    .port1_enable    (bank_port1_enable[4]),
    .port1_addr      (bank_port1_addr[4]),
    .port1_rdata     (bank_port1_rdata[4])
  );

  sram_bank u_bank5 (
    .clk             (clk),
    .port0_enable    (bank_port0_enable[5]),
    .port0_write     (bank_port0_write[5]),
    .port0_byte_mask (4'hF),
    .port0_addr      (bank_port0_addr[5]),
    .port0_wdata     (bank_port0_wdata[5]),
    .port0_rdata     (bank_port0_rdata[5]),
    .port1_enable    (bank_port1_enable[5]),
    .port1_addr      (bank_port1_addr[5]),
    .port1_rdata     (bank_port1_rdata[5])
  );

  sram_bank u_bank6 (
    .clk             (clk),
    .port0_enable    (bank_port0_enable[6]),
    .port0_write     (bank_port0_write[6]),
    .port0_byte_mask (4'hF),
    .port0_addr      (bank_port0_addr[6]),
    .port0_wdata     (bank_port0_wdata[6]),
    .port0_rdata     (bank_port0_rdata[6]),
    .port1_enable    (bank_port1_enable[6]),
    .port1_addr      (bank_port1_addr[6]),
    .port1_rdata     (bank_port1_rdata[6])
  );

  sram_bank u_bank7 (
    .clk             (clk),
    .port0_enable    (bank_port0_enable[7]),
    .port0_write     (bank_port0_write[7]),
    .port0_byte_mask (4'hF),
    .port0_addr      (bank_port0_addr[7]),
    .port0_wdata     (bank_port0_wdata[7]),
    .port0_rdata     (bank_port0_rdata[7]),
    .port1_enable    (bank_port1_enable[7]),
    .port1_addr      (bank_port1_addr[7]),
    .port1_rdata     (bank_port1_rdata[7])
  );

  // RETURN CHAINS
  // West banks 0, 4, 1, 5 and east banks 3, 7, 2, 6 in that order, each
  // column's two banks first, meet at the return register.
  assign return_in[0] = 64'd0;
  assign return_in[4] = return_out[0];
  assign return_in[1] = return_out[4];
  assign return_in[5] = return_out[1];
  assign return_in[3] = 64'd0;
  assign return_in[7] = return_out[3];
  assign return_in[2] = return_out[7];
  assign return_in[6] = return_out[2];

  // RETURN REGISTER
  logic        return_valid;
  logic [63:0] return_data;
  logic [1:0]  return_quadrant;
  logic        return_record_last;
  logic        return_frame_last;

  top_return u_return (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .issue_valid        (issue_valid),
    .issue_quadrant     (issue_quadrant),
    .issue_record_last  (issue_record_last),
    .issue_frame_last   (issue_frame_last),
    .read_valid         (read_valid),
    .west_data          (return_out[5]),
    .east_data          (return_out[6]),
    .return_valid       (return_valid),
    .return_data        (return_data),
    .return_quadrant    (return_quadrant),
    .return_record_last (return_record_last),
    .return_frame_last  (return_frame_last)
  );

  // READOUT
  logic        skid_space;
  logic [63:0] head_data;
  logic        head_last;
  logic        frame_taken;

  top_readout_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .push      (return_valid),
    .push_data (return_data),
    .push_last (return_frame_last),
    .space     (skid_space),
    .pop       (fifo_pop),
    .head_data (head_data),
    .head_last (head_last)
  );

  top_readout_skid u_skid (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .push        (fifo_pop),
    .push_data   (head_data),
    .push_last   (head_last),
    .space       (skid_space),
    .ro_ready    (ro_ready),
    .ro_valid    (ro_valid),
    .ro_data     (ro_data),
    .ro_last     (ro_last),
    .frame_taken (frame_taken)
  );

  // PEAK TRACKER
  logic        release_lock;
  logic        release_read;
  logic        release_write;
  logic [3:0]  release_target;
  logic [5:0]  release_zone;
  logic [12:0] release_entry;
  logic [31:0] cfg_read_data;

  top_peak_tracker u_tracker (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .threshold          (threshold),
    .return_valid       (return_valid),
    .return_data        (return_data),
    .return_quadrant    (return_quadrant),
    .return_record_last (return_record_last),
    .drain_start        (drain_start),
    .drain_start_zone   (drain_start_zone),
    .queue_space        (queue_space),
    .clear_done         (clear_done),
    .release_lock       (release_lock),
    .release_read       (release_read),
    .release_write      (release_write),
    .release_target     (release_target),
    .release_zone       (release_zone),
    .release_entry      (release_entry),
    .read_entry         (cfg_read_data[12:0])
  );

  // CFG ARBITER
  // One set of registers drives all four partitions. Their read data are
  // zero except after a read of their own, so they are ORed into one bus.
  logic        register_request;
  logic [3:0]  register_target;
  logic        register_write;
  logic [6:0]  register_addr;
  logic [31:0] register_wdata;
  logic        register_grant;
  logic [31:0] cfg_rdata_any;

  assign cfg_rdata_any = cfg_rdata[0] | cfg_rdata[1] | cfg_rdata[2] | cfg_rdata[3];

  top_cfg_arbiter u_cfg (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .release_lock     (release_lock),
    .release_read     (release_read),
    .release_write    (release_write),
    .release_target   (release_target),
    .release_zone     (release_zone),
    .release_entry    (release_entry),
    .arm_request      (arm_request),
    .arm_zone         (arm_zone),
    .arm_grant        (arm_grant),
    .register_request (register_request),
    .register_target  (register_target),
    .register_write   (register_write),
    .register_addr    (register_addr),
    .register_wdata   (register_wdata),
    .register_grant   (register_grant),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_arm          (cfg_arm),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata_any),
    .read_data        (cfg_read_data)
  );

  // REGISTER BLOCK
  top_registers u_registers (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .enable           (enable),
    .threshold        (threshold),
    .bank_clear_done  (bank_clear_done),
    .next_zone        (next_zone),
    .frame_taken      (frame_taken),
    .arm_grant        (arm_grant),
    .release_write    (release_write),
    .final_event      (final_event),
    .lane_error       (cfg_lane_error),
    .register_request (register_request),
    .register_target  (register_target),
    .register_write   (register_write),
    .register_addr    (register_addr),
    .register_wdata   (register_wdata),
    .register_grant   (register_grant),
    .cfg_read_data    (cfg_read_data)
  );

  // LATENCY CHECKS
  // Drain: address register at edge 0, read data beside the bank at 3 and
  // return register at 4. The FIFO takes the beat at 5, and its own check
  // and the pin stage's carry it to the pin register at 6.
  // The counts start once every edge they look back on was out of reset,
  // so neither a run from an unknown state nor a short reset pulse inside
  // the window fails on its history. The edges are counted on the
  // asynchronous reset, because with test_mode high a pulse can come and go
  // between two edges. Synthesis drops the counter and the shift flag below
  // with the checks.
  logic [2:0] edges_out_of_reset;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      edges_out_of_reset <= 3'd0;
    end else if (edges_out_of_reset != 3'd7) begin
      edges_out_of_reset <= edges_out_of_reset + 3'd1;
    end
  end

  // In shift every clock gate is open and the registers leave the function's state, which a
  // capture edge then starts from, so the checks are off from the first shift edge until the
  // next reset.
  logic shifted;
  logic checks_off;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  assign checks_off = !rst_sync_n || scan_en || shifted;

  drain_read_at_edge_3 : assert property (@(posedge clk) disable iff (checks_off)
    (edges_out_of_reset >= 3'd3) |-> ((|read_valid) == $past(issue_valid, 3)));

  drain_return_at_edge_4 : assert property (@(posedge clk) disable iff (checks_off)
    (edges_out_of_reset >= 3'd4) |-> (return_valid == $past(issue_valid, 4)));

  // Flush: the grant raises fl_ready at edge 0, the link entry takes the
  // beat at 1, and port 0 writes the beat's two words at 5 and 6.
  flush_ready_held : assert property (@(posedge clk) disable iff (checks_off)
    |(fl_ready & ~fl_valid) == 1'b0);

  logic [7:0] beat_taken;

  always_comb begin
    beat_taken = 8'd0;
    for (int p = 0; p < 4; p++) begin
      if (fl_valid[p] && fl_ready[p] && flushing[fl_zone[p][2:0]]) begin
        beat_taken[fl_zone[p][2:0]] = 1'b1;
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : gen_flush_check
    flush_writes_at_edges_5_and_6 : assert property (@(posedge clk) disable iff (checks_off)
      (edges_out_of_reset >= 3'd5) |-> ((bank_port0_write[k] && !clear_busy[k]) == ($past(beat_taken[k], 4) || $past(beat_taken[k], 5))));
  end

endmodule
