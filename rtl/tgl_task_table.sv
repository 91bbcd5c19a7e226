// Task table

module tgl_task_table
  import tgl_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic bist_mode,

  // descriptor writes from ingest
  input  logic write,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [127:0] write_data,
  output logic [BANKS-1:0] write_ready,

  // launch reads
  input  logic read,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [BANKS-1:0][127:0] read_data,

  // descriptor in the macro
  output logic [BANKS-1:0] desc_done_valid,
  output logic [BANKS-1:0][SLOT_BITS-1:0] desc_done_slot,

  // memory test
  input  sp_test_t test,
  output logic [BANKS-1:0][127:0] test_read_data
);

  localparam int POINTER_BITS = (WRITE_BUFFER_DEPTH > 1) ? $clog2(WRITE_BUFFER_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(WRITE_BUFFER_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(WRITE_BUFFER_DEPTH - 1);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [WRITE_BUFFER_DEPTH-1:0][7:0] buffer_row;
    logic [WRITE_BUFFER_DEPTH-1:0][127:0] buffer_data;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0] count;
    logic push;
    logic read_hit;
    logic drain;
    logic [7:0] done_row;

    // Buffer writes to this bank
    assign push = write && write_slot[1:0] == 2'(b);

    for (genvar i = 0; i < WRITE_BUFFER_DEPTH; i++) begin : g_entry
      logic entry_clock;
      logic [7:0] row;
      logic [127:0] data;

      tgl_clock_gate u_cg_entry (
        .clk(clk),
        .enable(push && write_pointer == POINTER_BITS'(i)),
        .test_enable(scan_en),
        .gated_clock(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        row <= write_slot[9:2];
        data <= write_data;
      end

      assign buffer_row[i] = row;
      assign buffer_data[i] = data;
    end

    // Let a launch read go first
    assign read_hit = read && read_slot[1:0] == 2'(b);
    assign drain = !read_hit && count != '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        count <= count + COUNT_BITS'(push) - COUNT_BITS'(drain);
        if (push) begin
          write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + POINTER_BITS'(1);
        end
        if (drain) begin
          read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + POINTER_BITS'(1);
        end
      end
    end

    assign write_ready[b] = 32'(count) < WRITE_BUFFER_DEPTH;

    tgl_sram_sp #(.WORDS(256), .BITS(128)) u_ram (
      .clk(clk),
      .test_select(bist_mode),
      .enable(read_hit || drain),
      .write(drain),
      .address(read_hit ? read_slot[9:2] : buffer_row[read_pointer]),
      .write_data(buffer_data[read_pointer]),
      .read_data(read_data[b]),
      .test_enable(test.enable),
      .test_write(test.write),
      .test_address(test.address),
      .test_write_data(test.data)
    );

    assign test_read_data[b] = read_data[b];

    // Report the write one cycle after it reached the macro
    always_ff @(posedge clk) begin
      if (reset) begin
        desc_done_valid[b] <= 1'b0;
      end else begin
        desc_done_valid[b] <= drain;
      end
      done_row <= buffer_row[read_pointer];
    end

    assign desc_done_slot[b] = {done_row, 2'(b)};
  end

endmodule
