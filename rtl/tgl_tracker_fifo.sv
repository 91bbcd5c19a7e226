// Small tracker queue

module tgl_tracker_fifo #(
  parameter int WIDTH = 10,
  parameter int DEPTH = 4
) (
  input clk,
  input reset,
  input scan_en,
  input push,
  input [WIDTH-1:0] push_data,
  input pop,
  output valid,
  output [WIDTH-1:0] data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= POINTER_BITS'((int'(write_pointer) + 1) % DEPTH);
      end
      if (pop) begin
        read_pointer <= POINTER_BITS'((int'(read_pointer) + 1) % DEPTH);
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  wire clk_storage;

  tgl_clock_gate u_cg_storage (
    .clk(clk),
    .enable(push),
    .test_enable(scan_en),
    .gated_clock(clk_storage)
  );

  always_ff @(posedge clk_storage) begin
    storage[write_pointer] <= push_data;
  end

  assign valid = count != '0;
  assign data = storage[read_pointer];

endmodule
