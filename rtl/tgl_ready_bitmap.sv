// Ready bitmap

module tgl_ready_bitmap
  import tgl_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // tasks parked by their counter bank (slot = row, bank)
  input  logic [BANKS-1:0] park_valid,
  input  logic [BANKS-1:0][7:0] park_row,

  // refills that found their queue full, and refills issued
  input  logic put_back_valid,
  input  logic [SLOT_BITS-1:0] put_back_slot,
  input  logic clear_valid,
  input  logic [SLOT_BITS-1:0] clear_slot,

  // bit order is bank first, then row
  output logic [SLOTS/16-1:0][15:0] word
);

  localparam int WORDS = SLOTS / 16;

  logic [BANKS-1:0][255:0] park_hot;
  logic [SLOTS-1:0] put_back_hot;
  logic [SLOTS-1:0] clear_hot;
  logic [SLOTS-1:0] all_set;

  // Decode the ports
  for (genvar b = 0; b < BANKS; b++) begin : g_park
    tgl_decoder #(.BITS(8)) u_park (
      .valid(park_valid[b]),
      .index(park_row[b]),
      .hot(park_hot[b])
    );
  end

  tgl_decoder #(.BITS(SLOT_BITS)) u_put_back (
    .valid(put_back_valid),
    .index({put_back_slot[1:0], put_back_slot[9:2]}),
    .hot(put_back_hot)
  );

  tgl_decoder #(.BITS(SLOT_BITS)) u_clear (
    .valid(clear_valid),
    .index({clear_slot[1:0], clear_slot[9:2]}),
    .hot(clear_hot)
  );

  assign all_set = park_hot | put_back_hot;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic word_clock;
    logic [15:0] bits;
    logic [15:0] word_set;
    logic [15:0] word_clear;

    assign word_set = all_set[w*16 +: 16];
    assign word_clear = clear_hot[w*16 +: 16];

    tgl_clock_gate u_cg_word (
      .clk(clk),
      .enable((|word_set) | (|word_clear) | reset),
      .test_enable(scan_en),
      .gated_clock(word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (reset) begin
        bits <= '0;
      end else begin
        bits <= (bits | word_set) & ~word_clear;
      end
    end

    assign word[w] = bits;
  end

endmodule
