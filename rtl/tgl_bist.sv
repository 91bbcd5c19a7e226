// March C- memory test controller

module tgl_bist
  import tgl_pkg::*;
#(
  parameter int WORDS = 256,
  parameter int MACROS = 4,
  parameter int BITS = 128,
  parameter int FIRST_INDEX = 0,
  parameter bit TWO_PORT = 0,
  parameter int SHORT_MACROS = 0,
  parameter int SHORT_WORDS = 0,
  parameter int SHORT_BITS = 0
) (
  input clk,
  input reset,
  input scan_en,
  input bist_mode,
  output sp_test_t sp_test,
  output rf_test_t rf_test,
  output rf_test_t rf_short_test,
  input [MACROS-1:0][BITS-1:0] read_data,
  output done,
  output fail,
  output [4:0] fail_macro
);

  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int INDEX_BITS = (MACROS > 1) ? $clog2(MACROS) : 1;
  localparam int LAST_ADDRESS = WORDS - 1;

  // March elements
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_READ_ZERO = 3'd1;
  localparam logic [2:0] UP_READ_ONE = 3'd2;
  localparam logic [2:0] DOWN_READ_ZERO = 3'd3;
  localparam logic [2:0] DOWN_READ_ONE = 3'd4;
  localparam logic [2:0] READ_ZERO = 3'd5;

  logic control_clock;
  logic capture_clock;

  logic running;
  logic finished;
  logic checkerboard;
  logic [2:0] element;
  logic second_operation;
  logic [ADDRESS_BITS-1:0] address;

  logic operation_write;
  logic operation_value;
  logic two_operations;
  logic descending;
  logic last_address;
  logic short_range;
  logic even_value;
  logic odd_value;

  logic stage1_valid;
  logic stage1_even;
  logic stage1_odd;
  logic stage1_short_range;
  logic stage2_valid;
  logic stage2_even;
  logic stage2_odd;
  logic stage2_short_range;
  logic stage3_valid;

  logic [BITS-1:0] expected_word;
  logic [MACROS-1:0] mismatch;
  logic [MACROS-1:0] fail_bits;
  logic [INDEX_BITS-1:0] lowest_failing;

  logic done_register;
  logic fail_register;
  logic [4:0] fail_macro_register;

  // Gate the controller off outside a session
  tgl_clock_gate u_cg_control (
    .clk(clk),
    .enable(reset | (bist_mode & !done_register)),
    .test_enable(scan_en),
    .gated_clock(control_clock)
  );

  tgl_clock_gate u_cg_capture (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(scan_en),
    .gated_clock(capture_clock)
  );

  // Decode the current operation
  assign two_operations = (element != WRITE_ZERO) && (element != READ_ZERO);
  assign operation_write = (element == WRITE_ZERO) || second_operation;
  assign descending = (element == DOWN_READ_ZERO) || (element == DOWN_READ_ONE);
  assign last_address = descending ? (address == '0) : (address == ADDRESS_BITS'(LAST_ADDRESS));

  always_comb begin
    case (element)
      UP_READ_ZERO: operation_value = second_operation;
      DOWN_READ_ZERO: operation_value = second_operation;
      UP_READ_ONE: operation_value = !second_operation;
      DOWN_READ_ONE: operation_value = !second_operation;
      default: operation_value = 1'b0;
    endcase
  end

  // Apply the background by address parity
  // Even addresses of the checkerboard hold 0101 (bit 0 set), odd addresses 1010.
  assign even_value = operation_value ^ (checkerboard & !address[0]);
  assign odd_value = operation_value ^ (checkerboard & address[0]);

  // Keep the short macros below their last word
  if (SHORT_MACROS > 0) begin : g_short_range
    assign short_range = int'(address) < SHORT_WORDS;
  end
  else begin : g_full_range
    assign short_range = 1'b1;
  end

  // Step through the march
  always_ff @(posedge control_clock) begin
    if (reset) begin
      running <= 1'b0;
      finished <= 1'b0;
      checkerboard <= 1'b0;
      element <= WRITE_ZERO;
      second_operation <= 1'b0;
      address <= '0;
    end
    else if (!running) begin
      running <= bist_mode && !finished;
    end
    else if (two_operations && !second_operation) begin
      second_operation <= 1'b1;
    end
    else if (!last_address) begin
      second_operation <= 1'b0;
      address <= descending ? address - 1'b1 : address + 1'b1;
    end
    else if (element != READ_ZERO) begin
      second_operation <= 1'b0;
      element <= element + 3'd1;
      address <= (element == UP_READ_ONE || element == DOWN_READ_ZERO) ? ADDRESS_BITS'(LAST_ADDRESS) : '0;
    end
    else begin
      running <= !checkerboard;
      finished <= checkerboard;
      checkerboard <= 1'b1;
      element <= WRITE_ZERO;
      address <= '0;
    end
  end

  // Drive the test buses
  always_comb begin
    sp_test = '0;
    rf_test = '0;
    rf_short_test = '0;
    if (TWO_PORT) begin
      rf_test.read = running && !operation_write;
      rf_test.write = running && operation_write;
      rf_test.read_address = 6'(address);
      rf_test.write_address = 6'(address);
      rf_test.data = {32{odd_value, even_value}};
      rf_short_test.read = running && !operation_write && short_range;
      rf_short_test.write = running && operation_write && short_range;
      rf_short_test.read_address = 6'(address);
      rf_short_test.write_address = 6'(address);
      rf_short_test.data = {32{odd_value, even_value}};
    end
    else begin
      sp_test.enable = running;
      sp_test.write = operation_write;
      sp_test.address = 8'(address);
      sp_test.data = {64{odd_value, even_value}};
    end
  end

  // Follow each read to its compare
  always_ff @(posedge control_clock) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end
    else begin
      stage1_valid <= running && !operation_write;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge control_clock) begin
    stage1_even <= even_value;
    stage1_odd <= odd_value;
    stage1_short_range <= short_range;
    stage2_even <= stage1_even;
    stage2_odd <= stage1_odd;
    stage2_short_range <= stage1_short_range;
  end

  assign expected_word = {(BITS / 2){stage2_odd, stage2_even}};

  // Register the read data, then compare each macro
  // The capture keeps the compare off the macro output path.
  for (genvar index = 0; index < MACROS; index++) begin : g_compare
    localparam bit SHORT = index >= MACROS - SHORT_MACROS;
    localparam int WIDTH = SHORT ? SHORT_BITS : BITS;

    logic [WIDTH-1:0] captured;

    always_ff @(posedge capture_clock) begin
      captured <= read_data[index][WIDTH-1:0];
    end

    assign mismatch[index] = stage2_valid && (stage2_short_range || !SHORT) && (captured != expected_word[WIDTH-1:0]);
  end

  // Collect failures
  always_ff @(posedge control_clock) begin
    if (reset) begin
      fail_bits <= '0;
    end
    else begin
      fail_bits <= fail_bits | mismatch;
    end
  end

  always_comb begin
    lowest_failing = '0;
    for (int index = MACROS - 1; index >= 0; index--) begin
      if (fail_bits[index]) begin
        lowest_failing = INDEX_BITS'(index);
      end
    end
  end

  // Register the results
  // done rises one cycle after the last compare has reached fail and fail_macro.
  always_ff @(posedge control_clock) begin
    if (reset) begin
      done_register <= 1'b0;
      fail_register <= 1'b0;
      fail_macro_register <= '0;
    end
    else begin
      done_register <= finished && !stage1_valid && !stage2_valid && !stage3_valid;
      fail_register <= |fail_bits;
      fail_macro_register <= (|fail_bits) ? 5'(FIRST_INDEX + int'(lowest_failing)) : 5'd0;
    end
  end

  assign done = done_register;
  assign fail = fail_register;
  assign fail_macro = fail_macro_register;

endmodule
