// Register block behind the request and acknowledge port.
module top_registers
  import corr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // REGISTER PORT
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // CONTROL
  output logic             enable,
  output logic [15:0]      threshold,

  // STATUS SOURCES
  input  logic             bank_clear_done,
  input  logic [5:0]       next_zone,
  input  logic             frame_taken,
  input  logic             arm_grant,
  input  logic             release_write,
  input  logic [7:0]       final_event,
  input  logic [3:0][1:0]  lane_error,

  // CFG ACCESS
  output logic             register_request,
  output logic [3:0]       register_target,
  output logic             register_write,
  output logic [6:0]       register_addr,
  output logic [31:0]      register_wdata,
  input  logic             register_grant,
  input  logic [31:0]      cfg_read_data
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_LANE_ERR = 8'h03;
  localparam logic [7:0] ADDR_ZONE_SEL = 8'h04;
  localparam logic [7:0] ADDR_ZONE_DATA = 8'h05;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_GRANT,
    WAIT_READ,
    WAIT_CAPTURE,
    TAKE_READ
  } access_state_t;

  logic        request;
  logic        acknowledged;
  logic        write;
  logic [7:0]  addr;
  logic [31:0] wdata;

  access_state_t state;
  logic [7:0]  zone_select;
  logic [7:0]  lane_errors;
  logic [15:0] frames;
  logic [8:0]  armed_zones;

  logic        start;
  logic        is_code;
  logic        is_zone_data;
  logic        is_lane_clear;
  logic        uses_cfg;
  logic [10:0] center;
  logic [31:0] local_rdata;
  logic [1:0]  clear_quadrant;         // lane clears go out one partition a cycle
  logic        clear_last;
  logic [7:0]  armed_status;
  logic [3:0]  finals;
  logic [2:0]  arms;                   // zones armed at the last edge
  logic        settings_write;
  logic        settings_clk;
  logic        frames_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      acknowledged <= 1'b0;
    end else begin
      request <= reg_req;
      acknowledged <= reg_ack;
    end
  end

  always_ff @(posedge clk) begin
    write <= reg_we;
    addr <= reg_addr;
    wdata <= reg_wdata;
  end

  // DECODE
  // The input registers still show a finished access for two cycles after
  // its acknowledge is raised, so a new access starts only after that.
  assign start = request && !reg_ack && !acknowledged && (state == IDLE);
  assign is_code = (addr[7:4] == 4'h1);
  assign is_zone_data = (addr == ADDR_ZONE_DATA);
  assign is_lane_clear = (addr == ADDR_LANE_ERR) && write;
  assign uses_cfg = is_code || is_zone_data || is_lane_clear;
  assign center = (wdata[10:0] >= 11'(PERIOD_QUARTERS)) ? wdata[10:0] - 11'(PERIOD_QUARTERS) : wdata[10:0];

  // CFG REQUEST
  assign register_request = (state == WAIT_GRANT);
  assign register_write = write;

  always_comb begin
    register_target = 4'd0;
    register_addr = 7'd0;
    register_wdata = wdata;
    if (is_zone_data) begin
      register_target[zone_select[7:6]] = 1'b1;
      register_addr = {1'b0, zone_select[5:0]};
      register_wdata = {19'd0, wdata[12:11], center};
    end else if (is_code) begin
      register_target = write ? 4'hF : 4'h1;
      register_addr = {3'b100, addr[3:0]};
    end else begin
      register_target[clear_quadrant] = 1'b1;
      register_addr = 7'h50;
      register_wdata = {30'd0, wdata[2*clear_quadrant +: 2]};
    end
  end

  assign clear_last = !is_lane_clear || (clear_quadrant == 2'd3);

  // LOCAL READ DATA
  assign armed_status = armed_zones[8] ? 8'hFF : armed_zones[7:0];

  always_comb begin
    case (addr)
      ADDR_CTRL: local_rdata = {31'd0, enable};
      ADDR_STATUS: local_rdata = {frames, 1'b0, next_zone, armed_status, bank_clear_done};
      ADDR_THRESHOLD: local_rdata = {16'd0, threshold};
      ADDR_LANE_ERR: local_rdata = {24'd0, lane_errors};
      ADDR_ZONE_SEL: local_rdata = {24'd0, zone_select};
      default: local_rdata = 32'd0;
    endcase
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      clear_quadrant <= 2'd0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      case (state)
        IDLE: begin
          if (start && uses_cfg) begin
            state <= WAIT_GRANT;
          end else if (start) begin
            reg_ack <= 1'b1;
            if (!write) begin
              reg_rdata <= local_rdata;
            end
          end
        end
        WAIT_GRANT: begin
          if (register_grant) begin
            clear_quadrant <= clear_quadrant + 2'(is_lane_clear);
            if (write && clear_last) begin
              state <= IDLE;
              reg_ack <= 1'b1;
            end else if (!write) begin
              state <= WAIT_READ;
            end
          end
        end
        WAIT_READ: begin
          state <= WAIT_CAPTURE;
        end
        WAIT_CAPTURE: begin
          state <= TAKE_READ;
        end
        default: begin
          state <= IDLE;
          reg_ack <= 1'b1;
          reg_rdata <= cfg_read_data;
        end
      endcase
    end
  end

  // SETTINGS
  // The gate also runs in reset, so that the reset values load at a clock edge as well.
  assign settings_write = start && !uses_cfg && write;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      threshold <= 16'd32;
      zone_select <= 8'd0;
    end else begin
      case (addr)
        ADDR_CTRL: enable <= wdata[0];
        ADDR_THRESHOLD: threshold <= wdata[15:0];
        ADDR_ZONE_SEL: zone_select <= wdata[7:0];
        default: begin
        end
      endcase
    end
  end

  // FRAME COUNTER
  clock_gate u_frames_gate (
    .clk         (clk),
    .enable      (frame_taken || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (frames_clk)
  );

  always_ff @(posedge frames_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= 16'd0;
    end else begin
      frames <= frames + 16'd1;
    end
  end

  // STATUS COUNTERS
  // Arms and closes are counted a cycle late to keep the eight close
  // pulses of the banks off the counter's own path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_zones <= 9'd0;
      lane_errors <= 8'd0;
      arms <= 3'd0;
      finals <= 4'd0;
    end else begin
      // An arm goes to all four partitions and a release write to one.
      arms <= arm_grant ? 3'd4 : 3'(release_write);
      finals <= 4'(final_event[0]) + 4'(final_event[1]) + 4'(final_event[2]) + 4'(final_event[3]) + 4'(final_event[4]) + 4'(final_event[5]) + 4'(final_event[6]) + 4'(final_event[7]);
      armed_zones <= armed_zones + 9'(arms) - 9'(finals);
      lane_errors <= lane_error;
    end
  end

endmodule
