// Clock gate wrapper

module tgl_clock_gate (
  input clk,
  input enable,
  input test_enable,
  output gated_clock
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clock)
  );

endmodule
