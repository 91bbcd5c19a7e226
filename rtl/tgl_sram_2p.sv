// Two-port register file wrapper

module tgl_sram_2p #(
  parameter int WORDS = 64,
  parameter int BITS = 64
) (
  input clk,
  input test_select,
  input read,
  input [$clog2(WORDS)-1:0] read_address,
  output [BITS-1:0] read_data,
  input write,
  input [$clog2(WORDS)-1:0] write_address,
  input [BITS-1:0] write_data,
  input test_read,
  input [$clog2(WORDS)-1:0] test_read_address,
  input test_write,
  input [$clog2(WORDS)-1:0] test_write_address,
  input [BITS-1:0] test_write_data
);

  logic macro_read;
  logic [$clog2(WORDS)-1:0] macro_read_address;
  logic macro_write;
  logic [$clog2(WORDS)-1:0] macro_write_address;
  logic [BITS-1:0] macro_write_data;

  // Select test access
  assign macro_read = test_select ? test_read : read;
  assign macro_read_address = test_select ? test_read_address : read_address;
  assign macro_write = test_select ? test_write : write;
  assign macro_write_address = test_select ? test_write_address : write_address;
  assign macro_write_data = test_select ? test_write_data : write_data;

  // Pick the macro by size
  if (WORDS == 64 && BITS == 64) begin : g_macro
    fakeregfile_64x64 u_macro (
      .rclk(clk),
      .ren_in(macro_read),
      .raddr_in(macro_read_address),
      .rdata_out(read_data),
      .wclk(clk),
      .wen_in(macro_write),
      .waddr_in(macro_write_address),
      .wdata_in(macro_write_data),
      .wmask_in({BITS{1'b1}})
    );
  end
  else if (WORDS == 32 && BITS == 46) begin : g_macro
    fakeregfile_32x46 u_macro (
      .rclk(clk),
      .ren_in(macro_read),
      .raddr_in(macro_read_address),
      .rdata_out(read_data),
      .wclk(clk),
      .wen_in(macro_write),
      .waddr_in(macro_write_address),
      .wdata_in(macro_write_data),
      .wmask_in({BITS{1'b1}})
    );
  end
  else begin : g_macro
    // Stop elaboration, because no macro of this size exists in the kit
    tgl_sram_2p_has_no_macro_of_this_size u_macro ();
  end

endmodule
