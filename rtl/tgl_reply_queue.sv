// Reply queue and status port

module tgl_reply_queue
  import tgl_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic push,
  input  logic [63:0] push_data,
  output logic [$clog2(REPLY_DEPTH):0] count,

  // status port
  output logic stat_valid,
  input  logic stat_ready,
  output logic [63:0] stat_data
);

  localparam int POINTER_BITS = $clog2(REPLY_DEPTH);

  logic [REPLY_DEPTH-1:0][63:0] entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic load;
  logic pop;
  logic output_clock;

  // Store replies
  for (genvar i = 0; i < REPLY_DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [63:0] value;

    tgl_clock_gate u_cg_entry (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(i)),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // Load the output register straight from stat_ready
  assign load = stat_ready || !stat_valid;
  assign pop = load && count != '0;

  tgl_clock_gate u_cg_output (
    .clk(clk),
    .enable(pop || reset),
    .test_enable(scan_en),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      stat_data <= '0;
    end else begin
      stat_data <= entry[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_valid <= 1'b0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (load) begin
        stat_valid <= count != '0;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
    end
  end

endmodule
