// Successor pool

module tgl_pool
  import tgl_pkg::*;
(
  input clk,
  input reset,
  input scan_en,
  input bist_mode,
  output logic init_done,
  input append_valid,
  input [9:0] append_slot,
  input [9:0] append_task,
  output append_grant,
  output append_unused,
  input [LANES-1:0] read_valid,
  input [LANES-1:0] read_head,
  input [LANES-1:0] read_fresh,
  input [LANES-1:0][9:0] read_address,
  output logic [LANES-1:0] read_grant,
  output logic [LANES-1:0] response_valid,
  output logic [LANES-1:0][53:0] response_data,
  input [LANES-1:0] clear_valid,
  input [LANES-1:0][9:0] clear_slot,
  output logic [LANES-1:0] clear_grant,
  input [LANES-1:0] return_valid,
  input [LANES-1:0][9:0] return_first,
  input [LANES-1:0][9:0] return_last,
  input [LANES-1:0][10:0] return_count,
  output [LANES-1:0] return_grant,
  output returned_valid,
  output [10:0] returned_count,
  output write_waiting,
  input sp_test_t pool_test [2],
  output [7:0][63:0] pool_test_rdata
);

  // Initialization
  logic [8:0] init_count;
  wire init_active = !init_done && !init_count[8];

  always_ff @(posedge clk) begin
    if (reset) begin
      init_count <= 9'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 9'd1;
      init_done <= init_count == 9'(INIT_CYCLES - 1);
    end
  end

  // Append pipeline
  logic data_valid;
  logic [9:0] data_slot;
  logic [9:0] data_task;
  logic write_valid;
  logic [9:0] write_slot;
  logic [63:0] write_head;
  logic write_overflow;
  logic [9:0] write_entry;
  logic [63:0] write_moved;

  logic [BANKS-1:0][63:0] head_read_data;
  logic [BANKS-1:0][63:0] overflow_read_data;
  logic [BANKS-1:0] bank_append_grant;

  logic [2:0] entry_count;
  logic [9:0] entry;

  // Hold appends to a head while an earlier append to it is between its read and its write
  function automatic logic interlocked(input logic [9:0] address, input logic first_valid, input logic [9:0] first_slot,
                                       input logic second_valid, input logic [9:0] second_slot);
    return (first_valid && (first_slot == address)) || (second_valid && (second_slot == address));
  endfunction

  // Grant an append only when an entry is at hand for a full head
  // Appends to one bank are also granted at least a cycle apart, so the bank's next append read comes after the
  // write cycle. A waiting write ranks above append reads, so a bank never has two head writes pending.
  wire append_spaced = !(data_valid && (data_slot[1:0] == append_slot[1:0]));
  wire append_request = append_valid && (entry_count > {2'd0, data_valid}) && append_spaced
                        && !interlocked(append_slot, data_valid, data_slot, write_valid, write_slot);
  assign append_grant = bank_append_grant != '0;

  always_ff @(posedge clk) begin
    data_slot <= append_slot;
    data_task <= append_task;
  end

  // Add the new task to the head, or move a full head out to a new entry
  wire [63:0] head_entry = head_read_data[data_slot[1:0]];
  wire [2:0] head_count = head_entry[ENTRY_COUNT_LSB +: 3];
  wire head_full = head_count == 3'(ENTRY_IDS);
  logic [63:0] head_updated;

  always_comb begin
    head_updated = head_entry;
    if (head_full) begin
      head_updated = '0;
      head_updated[9:0] = data_task;
      head_updated[ENTRY_COUNT_LSB +: 3] = 3'd1;
      head_updated[ENTRY_LINK_VALID] = 1'b1;
      head_updated[ENTRY_LINK_LSB +: 10] = entry;
    end else begin
      // Pick the free field by comparison, because a variable part-select here becomes a shift by a negative
      // offset in the netlist, which Verilator reads as zero.
      for (int field = 0; field < ENTRY_IDS; field++) begin
        if (head_count[1:0] == 2'(field)) begin
          head_updated[field * 10 +: 10] = data_task;
        end
      end
      head_updated[ENTRY_COUNT_LSB +: 3] = head_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      write_valid <= 1'b0;
      write_overflow <= 1'b0;
    end else begin
      data_valid <= append_grant;
      write_valid <= data_valid;
      write_overflow <= data_valid && head_full;
    end
  end

  assign append_unused = data_valid && !head_full;
  wire entry_take = data_valid && head_full;

  always_ff @(posedge clk) begin
    write_slot <= data_slot;
    write_head <= head_updated;
    write_entry <= entry;
    write_moved <= head_entry;
  end

  // Hold a head write that yields to a lane head read
  // Every lane head read ranks above an append's head write, so the write waits in its bank's hold while lane reads
  // take the port. The completion intake pauses while any write waits, which ends the head reads of newly taken
  // completions within a few cycles. A bank never meets a new write while its hold is full, and no append reads
  // the head before the write is in the macro.
  logic [BANKS-1:0] held_valid;
  logic [BANKS-1:0][7:0] held_row;
  logic [BANKS-1:0][53:0] held_head;
  logic [BANKS-1:0] bank_write_grant;
  logic [BANKS-1:0] write_bank;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_write_bank
    assign write_bank[bank] = write_valid && (write_slot[1:0] == 2'(bank));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
    end else begin
      held_valid <= (write_bank | held_valid) & ~bank_write_grant;
    end
  end

  assign write_waiting = held_valid != '0;

  // Load the bank's hold from every write, so that the gate enable depends on registers alone
  wire clk_held;

  tgl_clock_gate u_cg_held (
    .clk(clk),
    .enable(write_valid),
    .test_enable(scan_en),
    .gated_clock(clk_held)
  );

  always_ff @(posedge clk_held) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (write_bank[bank]) begin
        held_row[bank] <= write_slot[9:2];
        held_head[bank] <= write_head[53:0];
      end
    end
  end

  // Free list
  logic free_access;
  logic free_write;
  logic [9:0] free_address;
  logic [63:0] free_data;
  logic [BANKS-1:0] bank_free_grant;
  logic [1:0] prefetch_bank;
  logic [63:0] prefetch_word;

  assign prefetch_word = overflow_read_data[prefetch_bank];

  tgl_free_list u_free_list (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .init_done(init_done),
    .entry_count(entry_count),
    .entry(entry),
    .entry_take(entry_take),
    .access_valid(free_access),
    .access_write(free_write),
    .access_address(free_address),
    .access_data(free_data),
    .access_grant(bank_free_grant != '0),
    .prefetch_link(prefetch_word[ENTRY_LINK_LSB +: 10]),
    .return_valid(return_valid),
    .return_first(return_first),
    .return_last(return_last),
    .return_count(return_count),
    .return_grant(return_grant),
    .returned_valid(returned_valid),
    .returned_count(returned_count)
  );

  always_ff @(posedge clk) begin
    prefetch_bank <= free_address[1:0];
  end

  // Forward an append's head to a lane that reads it
  // A lane head read that meets an append to the same head is served from the append instead of the macro. A read in
  // the append's data cycle takes write_head in the cycle that it is written, a read in the write cycle takes a
  // copy of it, and a read while the write is held takes the held copy. The lane therefore never waits for the write
  // and never sees the head as it was before the append.
  logic [LANES-1:0] forward_data;
  logic [LANES-1:0] forward_write;
  logic [LANES-1:0] forward_held;
  logic [LANES-1:0] forwarded;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_forward
    wire [9:0] address = read_address[lane];
    wire head_read = read_valid[lane] && read_head[lane];
    assign forward_data[lane] = head_read && data_valid && (data_slot == address);
    assign forward_write[lane] = head_read && write_valid && (write_slot == address);
    assign forward_held[lane] = head_read && held_valid[address[1:0]] && (held_row[address[1:0]] == address[9:2]);
  end

  assign forwarded = forward_data | forward_write | forward_held;

  logic [BANKS-1:0][LANES-1:0] bank_head_grant;
  logic [BANKS-1:0][LANES-1:0] bank_overflow_grant;
  logic [BANKS-1:0][LANES-1:0] bank_clear_grant;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0] lane_head_read;
    logic [LANES-1:0] lane_overflow_read;
    logic [LANES-1:0][7:0] lane_row;
    logic [LANES-1:0] lane_clear;
    logic [LANES-1:0][7:0] clear_row;
    logic head_enable;
    logic head_write;
    logic [7:0] head_address;
    logic [63:0] head_data;
    logic overflow_enable;
    logic overflow_write;
    logic [7:0] overflow_address;
    logic [63:0] overflow_data;
    sp_test_t bank_test;
    wire [9:0] init_next = {init_count[7:0], 2'(bank)} + 10'd1;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_head_read[lane] = read_valid[lane] && read_head[lane] && !forwarded[lane] && (read_address[lane][1:0] == 2'(bank));
      assign lane_overflow_read[lane] = read_valid[lane] && !read_head[lane] && (read_address[lane][1:0] == 2'(bank));
      assign lane_row[lane] = read_address[lane][9:2];
      assign lane_clear[lane] = clear_valid[lane] && (clear_slot[lane][1:0] == 2'(bank));
      assign clear_row[lane] = clear_slot[lane][9:2];
    end

    tgl_pool_bank u_control (
      .init_active(init_active),
      .init_row(init_count[7:0]),
      .init_link({10'd0, init_next, 1'b1, 43'd0}),
      .head_write_valid(held_valid[bank] || write_bank[bank]),
      .head_write_row(held_valid[bank] ? held_row[bank] : write_slot[9:2]),
      .head_write_data(held_valid[bank] ? {10'd0, held_head[bank]} : write_head),
      .overflow_write_valid(write_overflow && (write_entry[1:0] == 2'(bank))),
      .overflow_write_row(write_entry[9:2]),
      .overflow_write_data(write_moved),
      .lane_head_read(lane_head_read),
      .lane_head_fresh(read_fresh),
      .lane_overflow_read(lane_overflow_read),
      .lane_row(lane_row),
      .lane_clear(lane_clear),
      .clear_row(clear_row),
      .append_read(append_request && (append_slot[1:0] == 2'(bank))),
      .append_row(append_slot[9:2]),
      .free_access(free_access && (free_address[1:0] == 2'(bank))),
      .free_write(free_write),
      .free_row(free_address[9:2]),
      .free_data(free_data),
      .head_write_grant(bank_write_grant[bank]),
      .head_read_grant(bank_head_grant[bank]),
      .overflow_read_grant(bank_overflow_grant[bank]),
      .clear_grant(bank_clear_grant[bank]),
      .append_grant(bank_append_grant[bank]),
      .free_grant(bank_free_grant[bank]),
      .head_enable(head_enable),
      .head_write(head_write),
      .head_address(head_address),
      .head_data(head_data),
      .overflow_enable(overflow_enable),
      .overflow_write(overflow_write),
      .overflow_address(overflow_address),
      .overflow_data(overflow_data)
    );

    // Banks 0 and 1 share the low test port, banks 2 and 3 the high one
    assign bank_test = pool_test[bank / 2];

    tgl_sram_sp #(.WORDS(256), .BITS(64)) u_head (
      .clk(clk),
      .test_select(bist_mode),
      .enable(head_enable),
      .write(head_write),
      .address(head_address),
      .write_data(head_data),
      .read_data(head_read_data[bank]),
      .test_enable(bank_test.enable),
      .test_write(bank_test.write),
      .test_address(bank_test.address),
      .test_write_data(bank_test.data[63:0])
    );

    tgl_sram_sp #(.WORDS(256), .BITS(64)) u_overflow (
      .clk(clk),
      .test_select(bist_mode),
      .enable(overflow_enable),
      .write(overflow_write),
      .address(overflow_address),
      .write_data(overflow_data),
      .read_data(overflow_read_data[bank]),
      .test_enable(bank_test.enable),
      .test_write(bank_test.write),
      .test_address(bank_test.address),
      .test_write_data(bank_test.data[63:0])
    );

    assign pool_test_rdata[2 * bank] = head_read_data[bank];
    assign pool_test_rdata[2 * bank + 1] = overflow_read_data[bank];
  end

  // Route read data back to the lanes
  always_comb begin
    read_grant = forwarded;
    clear_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_grant = read_grant | bank_head_grant[bank] | bank_overflow_grant[bank];
      clear_grant = clear_grant | bank_clear_grant[bank];
    end
  end

  logic [LANES-1:0] response_data_forward;
  logic [LANES-1:0] response_write_forward;
  logic [LANES-1:0] response_held_forward;
  logic [53:0] written_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= '0;
      response_data_forward <= '0;
      response_write_forward <= '0;
      response_held_forward <= '0;
    end else begin
      response_valid <= read_grant;
      response_data_forward <= forward_data;
      response_write_forward <= forward_write;
      response_held_forward <= forward_held;
    end
  end

  // Keep each written head for a lane that forwards from it a cycle later
  wire clk_written;

  tgl_clock_gate u_cg_written (
    .clk(clk),
    .enable(write_valid),
    .test_enable(scan_en),
    .gated_clock(clk_written)
  );

  always_ff @(posedge clk_written) begin
    written_head <= write_head[53:0];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_response
    logic response_head;
    logic [1:0] response_bank;
    logic [63:0] head_word;
    logic [63:0] overflow_word;

    always_ff @(posedge clk) begin
      response_head <= read_head[lane];
      response_bank <= read_address[lane][1:0];
    end

    assign head_word = head_read_data[response_bank];
    assign overflow_word = overflow_read_data[response_bank];

    wire [53:0] macro_word = response_head ? head_word[53:0] : overflow_word[53:0];
    wire [53:0] forward_word = ({54{response_data_forward[lane]}} & write_head[53:0])
                               | ({54{response_write_forward[lane]}} & written_head)
                               | ({54{response_held_forward[lane]}} & held_head[response_bank]);
    wire forward = response_data_forward[lane] || response_write_forward[lane] || response_held_forward[lane];
    assign response_data[lane] = forward ? forward_word : macro_word;
  end

endmodule
