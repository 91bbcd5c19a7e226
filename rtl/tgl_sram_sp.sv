// Single-port SRAM wrapper

module tgl_sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS = 128
) (
  input clk,
  input test_select,
  input enable,
  input write,
  input [$clog2(WORDS)-1:0] address,
  input [BITS-1:0] write_data,
  output [BITS-1:0] read_data,
  input test_enable,
  input test_write,
  input [$clog2(WORDS)-1:0] test_address,
  input [BITS-1:0] test_write_data
);

  logic macro_enable;
  logic macro_write;
  logic [$clog2(WORDS)-1:0] macro_address;
  logic [BITS-1:0] macro_write_data;

  // Select test access
  assign macro_enable = test_select ? test_enable : enable;
  assign macro_write = test_select ? test_write : write;
  assign macro_address = test_select ? test_address : address;
  assign macro_write_data = test_select ? test_write_data : write_data;

  // Pick the macro by size
  if (WORDS == 256 && BITS == 128) begin : g_macro
    fakeram_256x128 u_macro (
      .clk(clk),
      .ce_in(macro_enable),
      .we_in(macro_write),
      .addr_in(macro_address),
      .wd_in(macro_write_data),
      .rd_out(read_data)
    );
  end
  else if (WORDS == 256 && BITS == 64) begin : g_macro
    fakeram_256x64 u_macro (
      .clk(clk),
      .ce_in(macro_enable),
      .we_in(macro_write),
      .addr_in(macro_address),
      .wd_in(macro_write_data),
      .rd_out(read_data)
    );
  end
  else begin : g_macro
    // Stop elaboration, because no macro of this size exists in the kit
    tgl_sram_sp_has_no_macro_of_this_size u_macro ();
  end

endmodule
