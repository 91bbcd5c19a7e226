// Waiter counter bank

module tgl_counter_bank
  import tgl_pkg::*;
(
  input clk,
  input reset,
  input bist_mode,
  input counter_request_t request,
  input request_first,
  input [STAMP_BITS-1:0] request_stamp,
  output logic ready_valid,
  output logic ready_first,
  output logic [STAMP_BITS-1:0] ready_stamp,
  output logic [9:0] ready_slot,
  output logic [1:0] ready_priority,
  output logic [9:0] ready_wgs,
  output logic refill_valid,
  output logic [9:0] refill_slot,
  output logic [1:0] refill_priority,
  output logic [9:0] refill_wgs,
  input rf_test_t test,
  output [63:0] test_rdata
);

  counter_request_t operation;
  logic operation_first;
  logic [STAMP_BITS-1:0] operation_stamp;
  logic bypass;
  logic [63:0] last_word;
  logic [63:0] read_word;
  logic [63:0] base_word;
  logic [15:0] field;
  logic [15:0] new_field;
  logic [63:0] write_word;
  logic write_enable;
  logic [5:0] write_address;

  // Read address into the macro
  wire read_enable = request.kind != COUNTER_NONE;
  wire [5:0] read_address = request.slot[9:4];

  // Register the operation for the data cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      operation <= '0;
      operation_first <= 1'b0;
      bypass <= 1'b0;
    end else begin
      operation <= read_enable ? request : '0;
      operation_first <= read_enable && request_first;
      bypass <= read_enable && write_enable && (write_address == read_address);
    end
  end

  // Carry the first successor's stamp
  always_ff @(posedge clk) begin
    operation_stamp <= request_stamp;
  end

  // Keep the word written last cycle, because the macro returns the old word for it
  always_ff @(posedge clk) begin
    last_word <= write_word;
  end

  // Select the counter field
  assign base_word = bypass ? last_word : read_word;
  always_comb begin
    case (operation.slot[3:2])
      2'd0: field = base_word[15:0];
      2'd1: field = base_word[31:16];
      2'd2: field = base_word[47:32];
      default: field = base_word[63:48];
    endcase
  end

  // Set or subtract
  always_comb begin
    if (operation.kind == COUNTER_SET) begin
      new_field = {operation.wgs, operation.task_priority, operation.amount};
    end else begin
      new_field = {field[15:4], field[3:0] - operation.amount};
    end
  end

  // Merge the field into the word
  always_comb begin
    write_word = base_word;
    case (operation.slot[3:2])
      2'd0: write_word[15:0] = new_field;
      2'd1: write_word[31:16] = new_field;
      2'd2: write_word[47:32] = new_field;
      default: write_word[63:48] = new_field;
    endcase
  end

  assign write_enable = (operation.kind == COUNTER_SET) || (operation.kind == COUNTER_SUBTRACT);
  assign write_address = operation.slot[9:4];

  // Zero test and ready entry
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_valid <= 1'b0;
      ready_first <= 1'b0;
      refill_valid <= 1'b0;
    end else begin
      ready_valid <= (operation.kind == COUNTER_SUBTRACT) && (field[3:0] == operation.amount);
      ready_first <= operation_first;
      refill_valid <= operation.kind == COUNTER_READ;
    end
  end

  always_ff @(posedge clk) begin
    ready_slot <= operation.slot;
    ready_stamp <= operation_stamp;
    ready_priority <= field[5:4];
    ready_wgs <= field[15:6];
    refill_slot <= operation.slot;
    refill_priority <= field[5:4];
    refill_wgs <= field[15:6];
  end

  tgl_sram_2p #(.WORDS(64), .BITS(64)) u_ram (
    .clk(clk),
    .test_select(bist_mode),
    .read(read_enable),
    .read_address(read_address),
    .read_data(read_word),
    .write(write_enable),
    .write_address(write_address),
    .write_data(write_word),
    .test_read(test.read),
    .test_read_address(test.read_address),
    .test_write(test.write),
    .test_write_address(test.write_address),
    .test_write_data(test.data)
  );

  assign test_rdata = read_word;

endmodule
