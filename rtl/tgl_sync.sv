// Two-stage synchronizer

module tgl_sync (
  input clk,
  input async_in,
  output sync_out
);

  (* async_reg = "true", keep = "true" *) logic sync_stage1;
  (* async_reg = "true", keep = "true" *) logic sync_stage2;

  // Sample the input, then settle one cycle
  always_ff @(posedge clk) begin
    sync_stage1 <= async_in;
    sync_stage2 <= sync_stage1;
  end

  assign sync_out = sync_stage2;

endmodule
