// Refill scanner

module tgl_refill
  import tgl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // ready bitmap
  input  logic [SLOTS/16-1:0][15:0] word,
  input  logic room,
  output logic clear_valid,
  output logic [SLOT_BITS-1:0] clear_slot,

  // counter word read through the tracker
  output logic refill_valid,
  output logic [SLOT_BITS-1:0] refill_slot,
  input  logic refill_ready
);

  localparam int WORDS = SLOTS / 16;
  localparam int WORD_BITS = $clog2(WORDS);

  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    logic [15:0] first;
    first = bits & (~bits + 16'd1);
    lowest16 = 4'd0;
    for (int i = 0; i < 16; i++) begin
      lowest16 = lowest16 | (first[i] ? 4'(i) : 4'd0);
    end
  endfunction

  function automatic logic [WORD_BITS-1:0] lowest_word(input logic [WORDS-1:0] bits);
    logic [WORDS-1:0] first;
    first = bits & (~bits + WORDS'(1));
    lowest_word = '0;
    for (int i = 0; i < WORDS; i++) begin
      lowest_word = lowest_word | (first[i] ? WORD_BITS'(i) : '0);
    end
  endfunction

  logic [WORDS-1:0] word_any;
  logic [WORDS-1:0] word_ahead;
  logic [WORD_BITS-1:0] next_word;
  logic hold;
  logic search_valid;
  logic [WORD_BITS-1:0] search_word;
  logic [3:0] search_bound;
  logic [15:0] search_bits;
  logic [15:0] found_bit;
  logic found;
  logic found_more;
  logic [3:0] found_low;
  logic [SLOT_BITS-1:0] found_index;
  logic [SLOT_BITS-1:0] found_slot;

  // Find the next nonempty word after the one being searched, wrapping at the end
  // The bitmap is ordered bank first, so the scan takes one bank's rows at a time. The searched word is left out,
  // because the bit found there now is cleared at this edge. A wrap back to it can find it empty, which happens only
  // when no other word holds a bit.
  for (genvar w = 0; w < WORDS; w++) begin : g_any
    assign word_any[w] = |word[w];
  end

  assign word_ahead = word_any & (({WORDS{1'b1}} << search_word) << 1);
  assign next_word = (|word_ahead) ? lowest_word(word_ahead) : lowest_word(word_any);
  assign hold = refill_valid && !refill_ready;

  // Stay in the searched word while it holds more bits past the one found, else move to the next word
  always_ff @(posedge clk) begin
    if (reset) begin
      search_valid <= 1'b0;
      search_word <= '0;
      search_bound <= 4'd0;
    end else if (!hold) begin
      search_valid <= (|word_any) && room;
      if (search_valid && found_more) begin
        search_bound <= found_low + 4'd1;
      end else begin
        search_word <= next_word;
        search_bound <= 4'd0;
      end
    end
  end

  // Take the next set bit of that word and clear it while in flight
  assign search_bits = word[search_word] & (16'hFFFF << search_bound);
  assign found_bit = search_bits & (~search_bits + 16'd1);
  assign found = search_valid && (|search_bits) && !hold;
  assign found_more = |(search_bits & ~found_bit);
  assign found_low = lowest16(search_bits);
  assign found_index = {search_word, found_low};
  assign found_slot = {found_index[7:0], found_index[9:8]};
  assign clear_valid = found;
  assign clear_slot = found_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_valid <= 1'b0;
      refill_slot <= '0;
    end else if (!hold) begin
      refill_valid <= found;
      if (found) begin
        refill_slot <= found_slot;
      end
    end
  end

endmodule
