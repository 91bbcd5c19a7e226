// Slot allocator

module tgl_allocator
  import tgl_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // allocation
  input  logic take,
  output logic available,
  output logic [SLOT_BITS-1:0] slot,
  output logic [SLOT_BITS:0] free_slots,

  // task-table banks whose write buffer has room
  input  logic [BANKS-1:0] bank_open,

  // names not yet checked by their enqueue
  input  logic [NAME_SETS-1:0][MAX_PREDS-1:0] names_valid,
  input  logic [NAME_SETS-1:0][MAX_PREDS-1:0][SLOT_BITS-1:0] names,

  // slots freed at walk end
  input  logic [LANES-1:0] free_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0] free_slot
);

  localparam int WORDS = 16;
  localparam int FREE_POINTER_BITS = $clog2(FREE_QUEUE_DEPTH);

  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    logic [15:0] first;
    first = bits & (~bits + 16'd1);
    lowest16 = 4'd0;
    for (int i = 0; i < 16; i++) begin
      lowest16 = lowest16 | (first[i] ? 4'(i) : 4'd0);
    end
  endfunction

  logic [BANKS-1:0] head_ready;
  logic [BANKS-1:0][7:0] head_row;
  logic [BANKS-1:0] bank_take;
  logic [1:0] next_bank;
  logic [1:0] pick;
  logic [SLOT_BITS:0] freed;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [WORDS-1:0][15:0] word;
    logic [WORDS-1:0] word_any;
    logic [LANES-1:0][255:0] lane_set;
    logic [255:0] bank_set;
    logic [255:0] bank_clear;
    logic search_valid;
    logic [3:0] search_word;
    logic [15:0] search_bits;
    logic found;
    logic [7:0] found_row;
    logic [FREE_POINTER_BITS:0] count;
    logic [FREE_POINTER_BITS-1:0] write_pointer;
    logic [FREE_POINTER_BITS-1:0] read_pointer;
    logic [FREE_QUEUE_DEPTH-1:0][7:0] queue;
    logic queue_clock;
    logic [NAME_SETS-1:0][MAX_PREDS-1:0] name_hit;

    // Find a nonempty word
    for (genvar w = 0; w < WORDS; w++) begin : g_any
      assign word_any[w] = |word[w];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        search_valid <= 1'b0;
        search_word <= 4'd0;
      end else begin
        search_valid <= (|word_any) && (32'(count) + 32'(search_valid) < FREE_QUEUE_DEPTH);
        search_word <= lowest16(word_any);
      end
    end

    // Take the lowest free bit of that word
    assign search_bits = word[search_word];
    assign found = search_valid && (|search_bits);
    assign found_row = {search_word, lowest16(search_bits)};

    // Update the bitmap words
    tgl_decoder #(.BITS(8)) u_clear (
      .valid(found),
      .index(found_row),
      .hot(bank_clear)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      tgl_decoder #(.BITS(8)) u_set (
        .valid(free_valid[l] && free_slot[l][1:0] == 2'(b)),
        .index(free_slot[l][9:2]),
        .hot(lane_set[l])
      );
    end

    always_comb begin
      bank_set = '0;
      for (int l = 0; l < LANES; l++) begin
        bank_set = bank_set | lane_set[l];
      end
    end

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic word_clock;
      logic [15:0] bits;
      logic [15:0] word_set;
      logic [15:0] word_clear;

      assign word_set = bank_set[w*16 +: 16];
      assign word_clear = bank_clear[w*16 +: 16];

      tgl_clock_gate u_cg_word (
        .clk(clk),
        .enable((|word_set) | (|word_clear) | reset),
        .test_enable(scan_en),
        .gated_clock(word_clock)
      );

      always_ff @(posedge word_clock) begin
        if (reset) begin
          bits <= '1;
        end else begin
          bits <= (bits | word_set) & ~word_clear;
        end
      end

      assign word[w] = bits;
    end

    // Queue the found rows
    tgl_clock_gate u_cg_queue (
      .clk(clk),
      .enable(found),
      .test_enable(scan_en),
      .gated_clock(queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      queue[write_pointer] <= found_row;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        count <= count + (FREE_POINTER_BITS+1)'(found) - (FREE_POINTER_BITS+1)'(bank_take[b]);
        write_pointer <= write_pointer + FREE_POINTER_BITS'(found);
        read_pointer <= read_pointer + FREE_POINTER_BITS'(bank_take[b]);
      end
    end

    // Hold back a slot that an enqueue names before checking it
    for (genvar set = 0; set < NAME_SETS; set++) begin : g_set
      for (genvar i = 0; i < MAX_PREDS; i++) begin : g_name
        assign name_hit[set][i] = names_valid[set][i] && (names[set][i] == {head_row[b], 2'(b)});
      end
    end

    assign head_row[b] = queue[read_pointer];
    // Skip a bank whose descriptor write would wait behind launch reads
    assign head_ready[b] = (count != '0) && (name_hit == '0) && bank_open[b];
  end

  // Pick banks in rotation
  always_comb begin
    pick = next_bank;
    for (int k = 3; k >= 0; k--) begin
      if (head_ready[2'(next_bank + 2'(k))]) begin
        pick = 2'(next_bank + 2'(k));
      end
    end
  end

  assign available = |head_ready;
  assign slot = {head_row[pick], pick};

  always_comb begin
    bank_take = '0;
    bank_take[pick] = take;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_bank <= 2'd0;
    end else if (take) begin
      next_bank <= pick + 2'd1;
    end
  end

  // Count free slots
  always_comb begin
    freed = '0;
    for (int l = 0; l < LANES; l++) begin
      freed = freed + (SLOT_BITS+1)'(free_valid[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_slots <= (SLOT_BITS+1)'(SLOTS);
    end else begin
      free_slots <= free_slots - (SLOT_BITS+1)'(take) + freed;
    end
  end

endmodule
