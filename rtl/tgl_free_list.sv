// Overflow entry free list

module tgl_free_list
  import tgl_pkg::*;
(
  input clk,
  input reset,
  input scan_en,
  input init_done,
  output [2:0] entry_count,
  output [9:0] entry,
  input entry_take,
  output access_valid,
  output access_write,
  output [9:0] access_address,
  output [63:0] access_data,
  input access_grant,
  input [9:0] prefetch_link,
  input [LANES-1:0] return_valid,
  input [LANES-1:0][9:0] return_first,
  input [LANES-1:0][9:0] return_last,
  input [LANES-1:0][10:0] return_count,
  output logic [LANES-1:0] return_grant,
  output returned_valid,
  output [10:0] returned_count
);

  localparam int DEPTH = FREE_PREFETCH_DEPTH;

  logic [9:0] list_head;
  logic [10:0] list_count;
  logic list_filled;
  logic [DEPTH-1:0][9:0] prefetched;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic prefetch_wait;
  logic prefer_return;
  logic held_valid;
  logic [9:0] held_first;
  logic [9:0] held_last;
  logic [10:0] held_count;

  // Alternate prefetch reads and chain returns, since both move the list head
  wire can_prefetch = init_done && list_filled && (count < 3'(DEPTH)) && !prefetch_wait;
  wire can_return = init_done && held_valid && !prefetch_wait;
  wire do_return = can_return && (!can_prefetch || prefer_return);
  wire do_prefetch = can_prefetch && !do_return;

  assign access_valid = do_return || do_prefetch;
  assign access_write = do_return;
  assign access_address = do_return ? held_last : list_head;
  assign access_data = {10'd0, list_head, 1'b1, 43'd0};

  wire prefetch_granted = do_prefetch && access_grant;
  wire return_written = do_return && access_grant;

  // List head and length, with both sums formed from registers ahead of the grant
  wire [10:0] count_returned = list_count + held_count;
  wire [10:0] count_prefetched = list_count - 11'd1;
  wire [10:0] list_count_next = return_written ? count_returned : (prefetch_granted ? count_prefetched : list_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      list_head <= 10'd0;
      list_count <= 11'(POOL_ENTRIES);
      list_filled <= 1'b1;
      prefetch_wait <= 1'b0;
      prefer_return <= 1'b0;
    end else begin
      prefetch_wait <= prefetch_granted;
      if (prefetch_wait) begin
        list_head <= prefetch_link;
      end else if (return_written) begin
        list_head <= held_first;
      end
      list_count <= list_count_next;
      list_filled <= list_count_next != 11'd0;
      if (access_valid && access_grant) begin
        prefer_return <= do_prefetch;
      end
    end
  end

  // Prefetched entries for appends
  wire [1:0] write_pointer = 2'(read_pointer + count[1:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      read_pointer <= read_pointer + {1'b0, entry_take};
      count <= count + {2'd0, prefetch_granted} - {2'd0, entry_take};
    end
  end

  wire clk_prefetch;

  tgl_clock_gate u_cg_prefetch (
    .clk(clk),
    .enable(prefetch_granted),
    .test_enable(scan_en),
    .gated_clock(clk_prefetch)
  );

  always_ff @(posedge clk_prefetch) begin
    prefetched[write_pointer] <= list_head;
  end

  assign entry_count = count;
  assign entry = prefetched[read_pointer];

  // Take one chain return at a time, lowest lane first
  logic [10:0] accepted_count;

  always_comb begin
    logic found;
    found = held_valid;
    return_grant = '0;
    accepted_count = 11'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!found && return_valid[lane]) begin
        return_grant[lane] = 1'b1;
        accepted_count = return_count[lane];
        found = 1'b1;
      end
    end
  end

  wire accept = return_grant != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (accept) begin
      held_valid <= 1'b1;
    end else if (return_written) begin
      held_valid <= 1'b0;
    end
  end

  wire clk_held;

  tgl_clock_gate u_cg_held (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clock(clk_held)
  );

  always_ff @(posedge clk_held) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (return_grant[lane]) begin
        held_first <= return_first[lane];
        held_last <= return_last[lane];
        held_count <= return_count[lane];
      end
    end
  end

  assign returned_valid = accept;
  assign returned_count = accepted_count;

endmodule
