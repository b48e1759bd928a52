// Readout FIFO at the band's center, read through to the pin stage.
module top_readout_fifo #(
  parameter int POINTER_BITS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FROM THE RETURN REGISTER
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,

  // TO THE PIN STAGE
  input  logic        space,
  output logic        pop,
  output logic [63:0] head_data,
  output logic        head_last
);

  localparam int DEPTH = 1 << POINTER_BITS;

  logic [64:0]             entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    empty;

  assign empty = (count == '0);
  assign pop = !empty && space;
  assign {head_last, head_data} = entries[read_pointer];

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= {push_last, push_data};
    end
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

  // A beat written into an empty FIFO leaves at the next edge unless the
  // pin stage is full.
  read_through : assert property (@(posedge clk) disable iff (checks_off)
    (push && empty) |=> (pop || !space));

  no_overflow : assert property (@(posedge clk) disable iff (checks_off)
    push |-> ((count != (POINTER_BITS+1)'(DEPTH)) || pop));

endmodule
