// Clock gate cell model, x4 drive

module ICGx4_ASAP7_75t_R (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK(CLK),
    .ENA(ENA),
    .SE(SE),
    .GCLK(GCLK)
  );

endmodule
