// Walker lane

module tgl_walker (
  input clk,
  input reset,
  input scan_en,
  input start_load,
  input start_valid,
  input start_possible,
  input start_fresh,
  input [9:0] start_slot,
  input [2:0] start_stamp,
  output idle,
  output read_valid,
  output read_head,
  output read_fresh,
  output [9:0] read_address,
  input read_grant,
  input response_valid,
  input [53:0] response_data,
  output clear_valid,
  output [9:0] clear_slot,
  input clear_grant,
  output return_valid,
  output [9:0] return_first,
  output [9:0] return_last,
  output [10:0] return_count,
  input return_grant,
  output issue_valid,
  output [9:0] issue_slot,
  output issue_first,
  output [2:0] issue_stamp,
  input issue_grant,
  output free_request,
  input free_grant,
  output logic free_valid,
  output [9:0] free_slot
);

  // Walk control
  logic busy;
  logic fetch_pending;
  logic fetch_head;
  logic fresh;
  logic outstanding;
  logic outstanding_head;
  logic [2:0] current_left;
  logic next_valid;
  logic [10:0] chain_count;
  logic head_clear;
  logic first_pending;
  logic issue_valid_q;
  logic issue_first_q;
  logic skid_valid;
  logic skid_first;

  // Walk data
  logic [9:0] slot;
  logic [2:0] stamp;
  logic [9:0] fetch_address;
  logic [3:0][9:0] current_ids;
  logic [3:0][9:0] next_ids;
  logic [2:0] next_count;
  logic [9:0] chain_first;
  logic [9:0] chain_last;
  logic [9:0] issue_slot_q;
  logic [9:0] skid_slot;
  logic [2:0] issue_stamp_q;
  logic [2:0] skid_stamp;
  logic [9:0] issue_next;

  // Retire register
  logic retire_valid;
  logic retire_clear;
  logic retire_return;
  logic [9:0] retire_slot;
  logic [9:0] retire_first;
  logic [9:0] retire_last;
  logic [10:0] retire_count;

  // Split the arriving entry
  wire [3:0][9:0] response_ids = response_data[39:0];
  wire [2:0] response_count = response_data[42:40];
  wire response_link_valid = response_data[43];
  wire [9:0] response_link = response_data[53:44];

  // Choose the next successor for the crossbar register
  // The register has a second place, so the choice depends on registers alone and not on the bank grant.
  wire take = !(issue_valid_q && skid_valid);
  wire pop = issue_valid_q && issue_grant;
  wire from_current = take && (current_left != 3'd0);
  wire from_next = take && (current_left == 3'd0) && next_valid;
  wire from_response = take && (current_left == 3'd0) && !next_valid && response_valid && (response_count != 3'd0);
  wire issue_load = from_current || from_next || from_response;
  wire [2:0] left_after = from_current ? current_left - 3'd1 : (from_next ? next_count - 3'd1 : current_left);
  wire response_to_current = response_valid && !from_response && (left_after == 3'd0) && !(next_valid && !from_next);
  wire response_to_next = response_valid && !from_response && !response_to_current && (response_count != 3'd0);

  // Form the entry state after this cycle
  wire [2:0] current_next = response_to_current ? response_count : (from_response ? response_count - 3'd1 : left_after);
  wire next_valid_next = response_to_next || (next_valid && !from_next);

  // End the walk when no entry is left to read and every successor has reached the crossbar register
  // The end follows this cycle's next state, so a head with at most one successor and no link ends the walk in the
  // cycle it arrives, and the successors left in the crossbar register drain under the next walk. The walk waits for
  // an empty retire register, which is tested as a register to keep this cycle's grants off the busy bit.
  wire head_arrives = response_valid && outstanding_head;
  wire entry_arrives = response_valid && !outstanding_head;
  wire entries_done = response_valid ? !response_link_valid : (!fetch_pending && !outstanding);
  wire walk_end = busy && !retire_valid && entries_done && (current_next == 3'd0) && !next_valid_next;
  wire [10:0] chain_count_next = entry_arrives ? chain_count + 11'd1 : chain_count;
  wire head_clear_next = head_arrives ? ((response_count != 3'd0) || response_link_valid) : head_clear;

  // Free the slot after its head clear and chain return
  assign free_request = retire_valid && !retire_clear && !retire_return;
  wire finish = free_request && free_grant;

  // Control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      fetch_pending <= 1'b0;
      fetch_head <= 1'b0;
      fresh <= 1'b0;
      outstanding <= 1'b0;
      outstanding_head <= 1'b0;
      current_left <= 3'd0;
      next_valid <= 1'b0;
      chain_count <= 11'd0;
      head_clear <= 1'b0;
      first_pending <= 1'b0;
      issue_valid_q <= 1'b0;
      issue_first_q <= 1'b0;
      skid_valid <= 1'b0;
      skid_first <= 1'b0;
      retire_valid <= 1'b0;
      retire_clear <= 1'b0;
      retire_return <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      free_valid <= finish;

      // Prepare a walk at the head entry and start it
      // An idle lane's walk state is loaded whenever a completion is assigned to it, and the late
      // slot-table check only sets busy. The other registers loaded here are read only while busy.
      if (start_load) begin
        fetch_pending <= 1'b1;
        fetch_head <= 1'b1;
        fresh <= start_fresh;
        chain_count <= 11'd0;
        first_pending <= 1'b1;
      end
      if (start_valid) begin
        busy <= 1'b1;
      end else if (walk_end) begin
        busy <= 1'b0;
      end

      // Track the entry read
      if (read_valid && read_grant) begin
        fetch_pending <= 1'b0;
        outstanding <= 1'b1;
        outstanding_head <= fetch_head;
      end
      if (response_valid) begin
        outstanding <= 1'b0;
        fetch_pending <= response_link_valid;
        fetch_head <= 1'b0;
        head_clear <= head_clear_next;
        chain_count <= chain_count_next;
      end

      // Advance through the entries
      current_left <= current_next;
      next_valid <= next_valid_next;

      // Load the crossbar register and its second place
      if (pop && skid_valid) begin
        issue_valid_q <= 1'b1;
        issue_first_q <= skid_first;
        skid_valid <= issue_load;
        skid_first <= issue_load && first_pending;
      end else if (pop || !issue_valid_q) begin
        issue_valid_q <= issue_load;
        issue_first_q <= issue_load && first_pending;
      end else if (!skid_valid) begin
        skid_valid <= issue_load;
        skid_first <= issue_load && first_pending;
      end
      if (issue_load) begin
        first_pending <= 1'b0;
      end

      // Release the head and the chain
      if (clear_valid && clear_grant) begin
        retire_clear <= 1'b0;
      end
      if (return_valid && return_grant) begin
        retire_return <= 1'b0;
      end
      if (finish) begin
        retire_valid <= 1'b0;
      end

      // Hand the ended walk to the retire register
      if (walk_end) begin
        retire_valid <= 1'b1;
        retire_clear <= head_clear_next;
        retire_return <= chain_count_next != 11'd0;
      end
    end
  end

  // Data registers are clocked only while the lane is in use
  // The gate opens whenever a start is possible, a superset of the lane's load, so that the enable stays off the
  // assignment path. It also stays open while the crossbar register holds a successor, because a lane can end its
  // walk and go idle before its last successors leave. An idle lane's other registers hold under their own
  // conditions, and the crossbar register is not read while issue_valid is low.
  wire clk_walk;

  tgl_clock_gate u_cg_walk (
    .clk(clk),
    .enable(busy | start_possible | issue_valid_q),
    .test_enable(scan_en),
    .gated_clock(clk_walk)
  );

  always_ff @(posedge clk_walk) begin
    if (start_load) begin
      slot <= start_slot;
      stamp <= start_stamp;
      fetch_address <= start_slot;
    end else if (response_valid && response_link_valid) begin
      fetch_address <= response_link;
    end
    if (response_valid && outstanding_head) begin
      chain_first <= response_link;
    end
    if (response_valid && !outstanding_head) begin
      chain_last <= fetch_address;
    end

    // Shift the current entry as successors leave
    if (response_to_current) begin
      current_ids <= response_ids;
    end else if (from_response) begin
      current_ids <= {10'd0, response_ids[3:1]};
    end else if (from_next) begin
      current_ids <= {10'd0, next_ids[3:1]};
    end else if (from_current) begin
      current_ids <= {10'd0, current_ids[3:1]};
    end
    if (response_to_next) begin
      next_ids <= response_ids;
      next_count <= response_count;
    end

    if (pop && skid_valid) begin
      issue_slot_q <= skid_slot;
      issue_stamp_q <= skid_stamp;
      skid_slot <= issue_next;
      skid_stamp <= stamp;
    end else if (pop || !issue_valid_q) begin
      issue_slot_q <= issue_next;
      issue_stamp_q <= stamp;
    end else if (!skid_valid) begin
      skid_slot <= issue_next;
      skid_stamp <= stamp;
    end

    // Keep what the retire register returns
    if (walk_end) begin
      retire_slot <= slot;
      retire_first <= chain_first;
      retire_last <= entry_arrives ? fetch_address : chain_last;
      retire_count <= chain_count_next;
    end
  end

  always_comb begin
    if (from_current) begin
      issue_next = current_ids[0];
    end else if (from_next) begin
      issue_next = next_ids[0];
    end else begin
      issue_next = response_ids[0];
    end
  end

  assign idle = !busy;
  assign read_valid = busy && fetch_pending && !next_valid && !outstanding;
  assign read_head = fetch_head;
  assign read_fresh = fresh;
  assign read_address = fetch_address;
  assign clear_valid = retire_clear;
  assign clear_slot = retire_slot;
  assign return_valid = retire_return;
  assign return_first = retire_first;
  assign return_last = retire_last;
  assign return_count = retire_count;
  assign issue_valid = issue_valid_q;
  assign issue_slot = issue_slot_q;
  assign issue_first = issue_first_q;
  assign issue_stamp = issue_stamp_q;
  assign free_slot = retire_slot;

endmodule
