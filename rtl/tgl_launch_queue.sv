// Launch queue for one priority

module tgl_launch_queue
  import tgl_pkg::*;
#(
  parameter int PRIORITY = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic bist_mode,
  input  logic [AGE_BITS-1:0] age,

  // ready tasks from the counter banks
  input  logic [BANKS-1:0] ready_valid,
  input  logic [BANKS-1:0] ready_first,
  input  logic [BANKS-1:0][STAMP_BITS-1:0] ready_stamp,
  input  logic [BANKS-1:0][SLOT_BITS-1:0] ready_slot,
  input  logic [BANKS-1:0][1:0] ready_priority,
  input  logic [BANKS-1:0][9:0] ready_wgs,
  output logic [BANKS-1:0] ready_taken,

  // refilled task from the ready bitmap
  input  logic refill_valid,
  input  logic [SLOT_BITS-1:0] refill_slot,
  input  logic [1:0] refill_priority,
  input  logic [9:0] refill_wgs,
  output logic refill_taken,

  // head to the arbiter
  output logic head_valid,
  output queue_entry_t head,
  output logic [AGE_BITS-1:0] head_waited,
  input  logic pop,
  input  logic pop_allowed,
  output logic full,

  // memory test
  input  rf_test_t test,
  output logic [QUEUE_BITS-1:0] test_read_data
);

  localparam int SOURCES = BANKS + 1;
  localparam int RANKS = BANKS + 3;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [SOURCES-1:0] source_valid;
  queue_entry_t [SOURCES-1:0] source_entry;
  logic [BANKS-1:0] marked;
  logic [BANKS-1:0][BANKS-1:0] ahead;
  logic [BANKS-1:0] marked_none_ahead;
  logic [BANKS-1:0] marked_one_ahead;
  logic [BANKS-1:0] marked_lowest;
  logic [BANKS-1:0] marked_rest;
  logic [BANKS-1:0] marked_next;
  logic [BANKS-1:0] marked_first;
  logic [BANKS-1:0] marked_second;
  logic [RANKS-1:0] rank_valid;
  logic [RANKS-1:0] rank_first_hot;
  logic [RANKS-1:0] rank_second_hot;
  logic [SOURCES-1:0] first_hot;
  logic [SOURCES-1:0] second_hot;
  logic first_valid;
  logic second_valid;
  queue_entry_t first_entry;
  queue_entry_t second_entry;
  queue_entry_t third_entry;
  logic accept_first;
  logic accept_second;
  logic first_to_head;

  logic head0_valid;
  logic head1_valid;
  queue_entry_t head0;
  queue_entry_t head1;
  logic read_pending;
  queue_entry_t read_entry;
  logic [POINTER_BITS:0] count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [1:0] held;
  logic hold_valid0;
  logic hold_valid1;
  logic hold_valid2;
  queue_entry_t hold0;
  queue_entry_t hold1;
  logic next0_valid;
  logic next1_valid;
  queue_entry_t next0;
  queue_entry_t next1;
  logic macro_write;
  logic macro_read;
  logic head0_clock;
  logic head1_clock;
  logic [AGE_BITS-1:0] head0_waited;
  logic [AGE_BITS-1:0] head1_waited;
  logic [AGE_BITS-1:0] read_waited;
  logic [AGE_BITS-1:0] hold0_waited;
  logic [AGE_BITS-1:0] hold1_waited;
  logic [AGE_BITS-1:0] next0_waited;
  logic [AGE_BITS-1:0] next1_waited;

  // List the arrivals
  assign source_valid[0] = refill_valid && refill_priority == 2'(PRIORITY);
  assign source_entry[0] = {refill_slot, refill_wgs, age};
  for (genvar i = 0; i < BANKS; i++) begin : g_source
    assign source_valid[i+1] = ready_valid[i] && ready_priority[i] == 2'(PRIORITY);
    assign source_entry[i+1] = {ready_slot[i], ready_wgs[i], age};
  end

  // Order the marked first successors by take stamp, ties in bank order
  // A walk's first successor must never be parked, because it carries the wake-up latency.
  assign marked = source_valid[BANKS:1] & ready_first;

  // Compare the stamps of every bank pair
  // Stamps wrap, so a stamp is later than another only while it lies one to three counts after it.
  for (genvar i = 0; i < BANKS; i++) begin : g_ahead
    for (genvar j = 0; j < BANKS; j++) begin : g_pair
      wire [STAMP_BITS-1:0] difference = (j < i) ? ready_stamp[j] - ready_stamp[i] : ready_stamp[i] - ready_stamp[j];
      wire later = (j != i) && (difference != '0) && !difference[STAMP_BITS-1];
      assign ahead[i][j] = (j < i) ? !later : later;
    end
  end

  // Pick the marked arrivals with none and with one marked arrival ahead
  // A wrapped stamp can close a loop in which every marked arrival has another one ahead of it. The bank order
  // then decides, so that each pick stays one-hot. The ranks count the marked arrivals alone, which keeps the
  // stamps off the rank chain.
  always_comb begin
    logic [BANKS-1:0] preceding;
    for (int i = 0; i < BANKS; i++) begin
      preceding = marked & ahead[i];
      marked_none_ahead[i] = marked[i] && (preceding == '0);
      marked_one_ahead[i] = marked[i] && (preceding != '0) && ((preceding & (preceding - BANKS'(1))) == '0);
    end
  end

  assign marked_lowest = marked & (~marked + BANKS'(1));
  assign marked_first = (marked_none_ahead != '0) ? marked_none_ahead : marked_lowest;
  assign marked_rest = marked & ~marked_first;
  assign marked_next = marked_rest & (~marked_rest + BANKS'(1));
  assign marked_second = (marked_none_ahead != '0 && marked_one_ahead != '0) ? marked_one_ahead : marked_next;

  // Rank the arrivals: two marked first successors, then the refill, then the other banks
  assign rank_valid[0] = marked != '0;
  assign rank_valid[1] = (marked & (marked - BANKS'(1))) != '0;
  assign rank_valid[2] = source_valid[0];
  for (genvar i = 0; i < BANKS; i++) begin : g_rank
    assign rank_valid[3+i] = source_valid[i+1] && !ready_first[i];
  end

  // Pick the first two arrivals by rank
  always_comb begin
    rank_first_hot = '0;
    rank_second_hot = '0;
    for (int i = RANKS - 1; i >= 0; i--) begin
      if (rank_valid[i]) begin
        rank_second_hot = rank_first_hot;
        rank_first_hot = '0;
        rank_first_hot[i] = 1'b1;
      end
    end
  end

  assign first_hot = {rank_first_hot[RANKS-1:3] | (rank_first_hot[0] ? marked_first : '0) | (rank_first_hot[1] ? marked_second : '0),
                       rank_first_hot[2]};
  assign second_hot = {rank_second_hot[RANKS-1:3] | (rank_second_hot[0] ? marked_first : '0) | (rank_second_hot[1] ? marked_second : '0),
                        rank_second_hot[2]};

  always_comb begin
    first_entry = '0;
    second_entry = '0;
    for (int i = 0; i < SOURCES; i++) begin
      first_entry = first_entry | (first_hot[i] ? source_entry[i] : '0);
      second_entry = second_entry | (second_hot[i] ? source_entry[i] : '0);
    end
  end

  assign first_valid = |first_hot;
  assign second_valid = |second_hot;

  // Take two while the macro is empty and a head is free, one otherwise, none when full
  // With one head filled, one arrival goes to the other head and one into the macro, unless the pop makes room
  // for both in the heads.
  assign full = count == (POINTER_BITS+1)'(QUEUE_DEPTH);
  assign held = 2'(head0_valid) + 2'(head1_valid) + 2'(read_pending);
  assign accept_first = first_valid && !full;
  assign accept_second = second_valid && count == '0 && held != 2'd2;
  assign first_to_head = accept_first && count == '0;

  assign ready_taken = (accept_first ? first_hot[SOURCES-1:1] : '0) | (accept_second ? second_hot[SOURCES-1:1] : '0);
  assign refill_taken = (accept_first && first_hot[0]) || (accept_second && second_hot[0]);

  // Order the entries as if nothing were popped
  assign hold_valid0 = head0_valid || read_pending || first_to_head;
  assign hold0 = head0_valid ? head0 : (read_pending ? read_entry : first_entry);
  assign hold_valid1 = held == 2'd2 || (held == 2'd1 && first_to_head) || (held == 2'd0 && accept_second);
  assign hold1 = head1_valid ? head1 : ((head0_valid && read_pending) ? read_entry : ((held == 2'd1) ? first_entry : second_entry));
  assign hold_valid2 = (held == 2'd2 && first_to_head) || (held == 2'd1 && accept_second);
  assign third_entry = (held == 2'd1) ? second_entry : first_entry;

  // Shift by the pop, which comes late from the arbiter
  assign next0_valid = pop ? hold_valid1 : hold_valid0;
  assign next0 = pop ? hold1 : hold0;
  assign next1_valid = pop ? hold_valid2 : hold_valid1;
  assign next1 = pop ? third_entry : hold1;

  // Write behind the macro contents, read ahead of the heads
  assign macro_write = accept_first && (count != '0 || (hold_valid2 && !pop));
  assign macro_read = count != '0 && (pop || held != 2'd2);

  // Clock the heads whenever a pop is allowed, because the pop comes too late for the gate enable
  // A valid head that is not popped selects itself as its next value, so the extra edges change nothing.
  tgl_clock_gate u_cg_head0 (
    .clk(clk),
    .enable(pop_allowed || !head0_valid),
    .test_enable(scan_en),
    .gated_clock(head0_clock)
  );

  always_ff @(posedge head0_clock) begin
    head0 <= next0;
  end

  tgl_clock_gate u_cg_head1 (
    .clk(clk),
    .enable(pop_allowed || !head1_valid),
    .test_enable(scan_en),
    .gated_clock(head1_clock)
  );

  always_ff @(posedge head1_clock) begin
    head1 <= next1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head0_valid <= 1'b0;
      head1_valid <= 1'b0;
      read_pending <= 1'b0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      head0_valid <= next0_valid;
      head1_valid <= next1_valid;
      read_pending <= macro_read;
      count <= count + (POINTER_BITS+1)'(macro_write) - (POINTER_BITS+1)'(macro_read);
      write_pointer <= write_pointer + POINTER_BITS'(macro_write);
      read_pointer <= read_pointer + POINTER_BITS'(macro_read);
    end
  end

  // Count the wait of each head beside it
  // The count equals age - stamp of the held entry, so the arbiter needs no subtract. An arriving entry is stamped
  // with the current age and so has waited one cycle when it first reaches the arbiter.
  assign read_waited = age + AGE_BITS'(1) - read_entry.stamp;
  assign hold0_waited = head0_valid ? head0_waited + AGE_BITS'(1) : (read_pending ? read_waited : AGE_BITS'(1));
  assign hold1_waited = head1_valid ? head1_waited + AGE_BITS'(1) : ((head0_valid && read_pending) ? read_waited : AGE_BITS'(1));
  assign next0_waited = pop ? hold1_waited : hold0_waited;
  assign next1_waited = pop ? AGE_BITS'(1) : hold1_waited;

  always_ff @(posedge clk) begin
    head0_waited <= next0_waited;
    head1_waited <= next1_waited;
  end

  assign head_valid = head0_valid;
  assign head = head0;
  assign head_waited = head0_waited;

  tgl_sram_2p #(.WORDS(QUEUE_DEPTH), .BITS(QUEUE_BITS)) u_ram (
    .clk(clk),
    .test_select(bist_mode),
    .read(macro_read),
    .read_address(read_pointer),
    .read_data(read_entry),
    .write(macro_write),
    .write_address(write_pointer),
    .write_data(third_entry),
    .test_read(test.read),
    .test_read_address(test.read_address[POINTER_BITS-1:0]),
    .test_write(test.write),
    .test_write_address(test.write_address[POINTER_BITS-1:0]),
    .test_write_data(test.data[QUEUE_BITS-1:0])
  );

  assign test_read_data = read_entry;

endmodule
