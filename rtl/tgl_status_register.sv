// Status register

module tgl_status_register #(
  parameter int BITS = 32,
  parameter logic [BITS-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic load,
  input  logic [BITS-1:0] value,
  output logic [BITS-1:0] q
);

  logic register_clock;

  tgl_clock_gate u_cg (
    .clk(clk),
    .enable(load || reset),
    .test_enable(scan_en),
    .gated_clock(register_clock)
  );

  always_ff @(posedge register_clock) begin
    if (reset) begin
      q <= RESET_VALUE;
    end else begin
      q <= value;
    end
  end

endmodule
