// Launch credits

module tgl_credit
  import tgl_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic credit_return,
  input  logic launch,
  output logic [CREDIT_BITS-1:0] credits,
  output logic has_credit
);

  logic returned;

  // Register the pin, then count
  always_ff @(posedge clk) begin
    if (reset) begin
      returned <= 1'b0;
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      returned <= credit_return;
      credits <= credits + CREDIT_BITS'(returned) - CREDIT_BITS'(launch);
    end
  end

  assign has_credit = credits != '0;

endmodule
