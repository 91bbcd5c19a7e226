// One-hot decoder

module tgl_decoder #(
  parameter int BITS = 8
) (
  input  logic valid,
  input  logic [BITS-1:0] index,
  output logic [(1 << BITS)-1:0] hot
);

  localparam int LOW = BITS / 2;
  localparam int HIGH = BITS - LOW;

  logic [(1 << HIGH)-1:0] high_hot;
  logic [(1 << LOW)-1:0] low_hot;

  // Predecode each half, then combine
  for (genvar h = 0; h < (1 << HIGH); h++) begin : g_high
    assign high_hot[h] = valid && index[BITS-1:LOW] == HIGH'(h);
  end

  for (genvar l = 0; l < (1 << LOW); l++) begin : g_low
    assign low_hot[l] = index[LOW-1:0] == LOW'(l);
  end

  for (genvar i = 0; i < (1 << BITS); i++) begin : g_hot
    assign hot[i] = high_hot[i >> LOW] && low_hot[i % (1 << LOW)];
  end

endmodule
