// Memory test result

module tgl_bist_result (
  input clk,
  input reset,
  input scan_en,
  input [3:0] done,
  input [3:0] fail,
  input [3:0][4:0] fail_macro,
  output bist_done,
  output bist_fail,
  output [4:0] bist_fail_macro
);

  // Hold fail and index this many cycles before done rises
  localparam logic [3:0] SETTLE_CYCLES = 4'd11;

  logic result_clock;
  logic all_done;
  logic captured;
  logic [3:0] settle_count;
  logic done_register;
  logic fail_register;
  logic [4:0] fail_macro_register;
  logic [4:0] lowest_macro;

  // Clock the result logic only from the end of a session until done is out
  // Outside a session no controller is done, so the gate stays off in functional use.
  tgl_clock_gate u_cg_result (
    .clk(clk),
    .enable(reset | ((&done) & !done_register)),
    .test_enable(scan_en),
    .gated_clock(result_clock)
  );

  // Pick the lowest failing controller
  // Controller c only holds indices below those of controller c + 1.
  always_comb begin
    lowest_macro = '0;
    for (int controller = 3; controller >= 0; controller--) begin
      if (fail[controller]) begin
        lowest_macro = fail_macro[controller];
      end
    end
  end

  // Take the result once, when every controller is done
  always_ff @(posedge result_clock) begin
    if (reset) begin
      all_done <= 1'b0;
      captured <= 1'b0;
      fail_register <= 1'b0;
      fail_macro_register <= '0;
    end
    else begin
      all_done <= &done;
      captured <= captured | all_done;
      if (all_done && !captured) begin
        fail_register <= |fail;
        fail_macro_register <= lowest_macro;
      end
    end
  end

  // Delay done behind the captured result
  always_ff @(posedge result_clock) begin
    if (reset) begin
      settle_count <= '0;
      done_register <= 1'b0;
    end
    else begin
      if (captured && settle_count != SETTLE_CYCLES) begin
        settle_count <= settle_count + 4'd1;
      end
      done_register <= captured && settle_count == SETTLE_CYCLES;
    end
  end

  assign bist_done = done_register;
  assign bist_fail = fail_register;
  assign bist_fail_macro = fail_macro_register;

endmodule
