// Correlator partition for one quadrant of 64 zones and two event lanes.
module corr_quad (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  ev_valid,
  output logic [1:0]  ev_ready,
  input  logic [47:0] ev_data,

  output logic        fl_valid,
  input  logic        fl_ready,
  output logic [47:0] fl_data,
  output logic [5:0]  fl_zone,
  output logic [2:0]  fl_beat,
  output logic        fl_final,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_arm,
  input  logic [6:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_lane_error,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  import corr_pkg::*;

  // SCAN
  // Chains are stitched in the layout, which drives these outputs.
  assign scan_out = 2'b00;

  // CONFIGURATION
  logic        zone_write;
  logic        zone_arm;
  logic        zone_read;
  logic [13:0] zone_data;
  logic        code_write;
  logic [31:0] code_data;
  logic [1:0]  error_clear;

  quad_config u_config (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_arm     (cfg_arm),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata[1:0]),
    .cfg_rdata   (cfg_rdata),
    .zone_write  (zone_write),
    .zone_arm    (zone_arm),
    .zone_read   (zone_read),
    .zone_data   (zone_data),
    .code_write  (code_write),
    .code_data   (code_data),
    .error_clear (error_clear),
    .error_flags (cfg_lane_error)
  );

  // LANES
  logic [1:0]  pop;
  logic [1:0]  head_valid;
  logic [1:0]  head_last;
  logic [1:0]  head_photon;
  logic [10:0] head_phase [2];
  logic [5:0]  position [2];
  logic [63:0] armed;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    quad_ingress u_ingress (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .ev_valid    (ev_valid[lane]),
      .ev_ready    (ev_ready[lane]),
      .ev_data     (ev_data[24*lane +: 24]),
      .armed       (armed),
      .pop         (pop[lane]),
      .head_valid  (head_valid[lane]),
      .head_last   (head_last[lane]),
      .head_photon (head_photon[lane]),
      .head_phase  (head_phase[lane]),
      .position    (position[lane]),
      .error_clear (error_clear[lane]),
      .error_flag  (cfg_lane_error[lane])
    );
  end

  // ZONE TABLE
  logic [4:0]  next_zone [2];
  logic [1:0]  next_moved;
  logic [1:0]  next_valid;
  logic [1:0]  next_armed;
  logic [10:0] next_center [2];
  logic        close;
  logic [5:0]  close_zone;

  quad_zone_table u_zone_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (zone_write),
    .arm         (zone_arm),
    .read        (zone_read),
    .address     (cfg_addr[5:0]),
    .write_data  (cfg_wdata[12:0]),
    .read_data   (zone_data),
    .close       (close),
    .close_zone  (close_zone),
    .next_zone   (next_zone),
    .next_moved  (next_moved),
    .next_valid  (next_valid),
    .next_armed  (next_armed),
    .next_center (next_center),
    .armed       (armed)
  );

  // CODE STORE
  logic [510:0] code;

  quad_code_store u_code_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (code_write),
    .address    (cfg_addr[3:0]),
    .write_data (cfg_wdata),
    .read_data  (code_data),
    .code       (code)
  );

  // ISSUE
  logic [1:0]  lane_photon;
  logic [1:0]  lane_slot;
  logic [10:0] lane_center [2];
  logic [1:0]  restart;
  logic        copy;
  logic        copy_slot;
  logic [5:0]  copy_zone;
  logic        copy_final;
  logic        copy_empty;
  logic        staging_release;

  quad_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_last       (head_last),
    .head_photon     (head_photon),
    .position        (position),
    .pop             (pop),
    .next_zone       (next_zone),
    .next_moved      (next_moved),
    .next_valid      (next_valid),
    .next_armed      (next_armed),
    .next_center     (next_center),
    .close           (close),
    .close_zone      (close_zone),
    .lane_photon     (lane_photon),
    .lane_slot       (lane_slot),
    .lane_center     (lane_center),
    .restart         (restart),
    .copy            (copy),
    .copy_slot       (copy_slot),
    .copy_zone       (copy_zone),
    .copy_final      (copy_final),
    .copy_empty      (copy_empty),
    .staging_release (staging_release)
  );

  // PIPELINE
  logic [TAPS/4:0] window [2];
  logic [1:0]      residue [2];
  logic [1:0]      add_photon;
  logic [1:0]      add_slot;
  logic [1:0]      add_restart;
  logic            add_copy;
  logic            add_copy_slot;

  quad_pipeline u_pipeline (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .code          (code),
    .phase         (head_phase),
    .center        (lane_center),
    .lane_photon   (lane_photon),
    .lane_slot     (lane_slot),
    .restart       (restart),
    .copy          (copy),
    .copy_slot     (copy_slot),
    .window        (window),
    .residue       (residue),
    .add_photon    (add_photon),
    .add_slot      (add_slot),
    .add_restart   (add_restart),
    .add_copy      (add_copy),
    .add_copy_slot (add_copy_slot)
  );

  // ACCUMULATOR
  logic [SUM_BITS-1:0] sums [2][TAPS];

  quad_accumulator u_accumulator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .window      (window),
    .residue     (residue),
    .add_photon  (add_photon),
    .add_slot    (add_slot),
    .add_restart (add_restart),
    .sums        (sums)
  );

  // FLUSH
  quad_flush u_flush (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .copy            (copy),
    .copy_zone       (copy_zone),
    .copy_final      (copy_final),
    .copy_empty      (copy_empty),
    .staging_release (staging_release),
    .add_copy        (add_copy),
    .add_copy_slot   (add_copy_slot),
    .sums            (sums),
    .fl_valid        (fl_valid),
    .fl_ready        (fl_ready),
    .fl_data         (fl_data),
    .fl_zone         (fl_zone),
    .fl_beat         (fl_beat),
    .fl_final        (fl_final)
  );

endmodule
