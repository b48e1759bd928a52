// Configuration port: address decode and the registered read data.
module quad_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_arm,
  input  logic [6:0]  cfg_addr,
  input  logic [1:0]  cfg_wdata,      // lane error bits of a write
  output logic [31:0] cfg_rdata,

  output logic        zone_write,
  output logic        zone_arm,
  output logic        zone_read,
  input  logic [13:0] zone_data,

  output logic        code_write,
  input  logic [31:0] code_data,

  output logic [1:0]  error_clear,
  input  logic [1:0]  error_flags
);

  // DECODE
  logic zone_target;
  logic code_target;
  logic error_target;
  logic read;

  assign zone_target = cfg_valid & ~cfg_addr[6];
  assign code_target = cfg_valid & (cfg_addr[6:4] == 3'b100);
  assign error_target = cfg_valid & (cfg_addr == 7'h50);
  assign read = ~cfg_write & ~cfg_arm;

  assign zone_write = zone_target & cfg_write;
  assign zone_arm = zone_target & cfg_arm;
  assign zone_read = zone_target & read;
  assign code_write = code_target & cfg_write;
  assign error_clear = (error_target & cfg_write) ? cfg_wdata : 2'b00;

  // READ DATA
  // Held for one cycle after a read and zero otherwise.
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (zone_target) begin
      read_value = {18'd0, zone_data};
    end else if (code_target) begin
      read_value = code_data;
    end else if (error_target) begin
      read_value = {30'd0, error_flags};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= read ? read_value : 32'd0;
    end
  end

endmodule
