// Clock gate cell model

module ICGx1_ASAP7_75t_R (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  logic enable_latched;

  // Hold the enable while the clock is high
  // The latch is written as a falling-edge flip-flop, because Verilator would otherwise let a flip-flop on
  // GCLK see the enable of the next cycle.
  always @(negedge CLK) begin
    enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
