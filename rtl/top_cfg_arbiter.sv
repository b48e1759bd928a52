// Configuration port arbiter and the shared output registers of the four partitions.
module top_cfg_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PEAK TRACKER RELEASES
  input  logic        release_lock,
  input  logic        release_read,
  input  logic        release_write,
  input  logic [3:0]  release_target,   // one partition per access
  input  logic [5:0]  release_zone,
  input  logic [12:0] release_entry,

  // SEQUENCER ARMING
  input  logic        arm_request,
  input  logic [5:0]  arm_zone,
  output logic        arm_grant,

  // REGISTER BLOCK
  input  logic        register_request,
  input  logic [3:0]  register_target,  // one bit per partition
  input  logic        register_write,
  input  logic [6:0]  register_addr,
  input  logic [31:0] register_wdata,
  output logic        register_grant,

  // PARTITION PORTS
  output logic [3:0]  cfg_valid,
  output logic        cfg_write,
  output logic        cfg_arm,
  output logic [6:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,        // OR of the four partitions

  // READ DATA, TWO EDGES AFTER THE ACCESS
  output logic [31:0] read_data
);

  logic release_access;
  logic wdata_clk;

  assign release_access = release_read || release_write;
  assign arm_grant = arm_request && !release_access;
  assign register_grant = register_request && !release_lock && !arm_request;

  // ACCESS REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 4'd0;
      cfg_write <= 1'b0;
      cfg_arm <= 1'b0;
    end else begin
      if (release_access) begin
        cfg_valid <= release_target;
        cfg_write <= release_write;
        cfg_arm <= release_write;
      end else if (arm_grant) begin
        cfg_valid <= 4'hF;
        cfg_write <= 1'b0;
        cfg_arm <= 1'b1;
      end else if (register_grant) begin
        cfg_valid <= register_target;
        cfg_write <= register_write;
        cfg_arm <= 1'b0;
      end else begin
        cfg_valid <= 4'd0;
        cfg_write <= 1'b0;
        cfg_arm <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_access) begin
      cfg_addr <= {1'b0, release_zone};
    end else if (arm_grant) begin
      cfg_addr <= {1'b0, arm_zone};
    end else if (register_grant) begin
      cfg_addr <= register_addr;
    end
  end

  // WRITE DATA
  // Arming writes no data, so the write data register loads only for releases and register
  // accesses.
  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (release_access || register_grant),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    cfg_wdata <= release_access ? {19'd0, release_entry} : register_wdata;
  end

  // READ CAPTURE
  // Every read goes to one partition and the others return zero, so the
  // OR of the four is that partition's data.
  always_ff @(posedge clk) begin
    read_data <= cfg_rdata;
  end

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

  read_single_target : assert property (@(posedge clk) disable iff (checks_off)
    (cfg_valid != 4'd0 && !cfg_write && !cfg_arm) |-> $onehot(cfg_valid));

endmodule
