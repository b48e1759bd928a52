// Zone table: center, lock state and armed bit of the quadrant's 64 zones.
module quad_zone_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,          // center and lock from write_data
  input  logic        arm,
  input  logic        read,
  input  logic [5:0]  address,
  input  logic [12:0] write_data,
  output logic [13:0] read_data,      // {armed, lock, center}, combinational

  input  logic        close,          // a zone closed for the frame
  input  logic [5:0]  close_zone,

  input  logic [4:0]  next_zone [2],  // zone >> 1 that each slot opens next
  input  logic [1:0]  next_moved,     // next_zone changes at this edge
  output logic [1:0]  next_valid,
  output logic [1:0]  next_armed,
  output logic [10:0] next_center [2],

  output logic [63:0] armed           // to the lanes' ev_ready
);

  // ROWS
  logic [12:0] entry [64];            // {lock, center}

  for (genvar row = 0; row < 64; row++) begin : g_row
    logic        row_clk;
    logic [12:0] stored;

    // runs in reset too, as the code store's gates do
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (address == 6'(row))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= 13'd0;
      end else begin
        stored <= write_data;
      end
    end

    assign entry[row] = stored;

    // a release wins over a close of the same zone, so that the zone is never left unarmed
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        armed[row] <= 1'b0;
      end else if (arm & (address == 6'(row))) begin
        armed[row] <= 1'b1;
      end else if (close & (close_zone == 6'(row))) begin
        armed[row] <= 1'b0;
      end
    end
  end

  // LOOKUP PORTS
  // Port p looks up the row that slot p opens next. A cfg read of a row of that
  // parity borrows the port, and the lookup holds its last value meanwhile. A
  // write or arm of the looked-up row is forwarded, so no cfg access ever
  // delays an opening.
  logic [13:0] port_data [2];

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic       reading;
    logic       target;
    logic [5:0] row;

    assign reading = read & (address[0] == 1'(port));
    assign target = (address == {next_zone[port], 1'(port)});
    assign row = {reading ? address[5:1] : next_zone[port], 1'(port)};
    assign port_data[port] = {armed[row], entry[row]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        next_valid[port] <= 1'b0;
      end else if (next_moved[port]) begin
        next_valid[port] <= 1'b0;
      end else if (!reading) begin
        next_valid[port] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reading) begin
        next_armed[port] <= port_data[port][13] | (arm & target);
        next_center[port] <= (write & target) ? write_data[10:0] : port_data[port][10:0];
      end
    end
  end

  assign read_data = port_data[address[0]];

endmodule
