// Lane to counter bank crossbar

module tgl_crossbar
  import tgl_pkg::*;
(
  input clk,
  input reset,
  input scan_en,
  input [LANES-1:0] issue_valid,
  input [LANES-1:0][9:0] issue_slot,
  input [LANES-1:0] issue_first,
  input [LANES-1:0][STAMP_BITS-1:0] issue_stamp,
  output logic [LANES-1:0] issue_grant,
  input [BANKS-1:0] dependency_valid,
  input counter_request_t [BANKS-1:0] dependency_request,
  output logic [BANKS-1:0] dependency_grant,
  input refill_valid,
  input [9:0] refill_slot,
  output refill_ready,
  output counter_request_t [BANKS-1:0] bank_request,
  output logic [BANKS-1:0] bank_first,
  output logic [BANKS-1:0][STAMP_BITS-1:0] bank_stamp
);

  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

  logic [BANKS-1:0][LANE_BITS-1:0] pointer;
  logic refill_pending;
  logic refill_waited;
  logic [9:0] refill_held;
  logic refill_grant;
  logic [BANKS-1:0][LANES-1:0] bank_grant;
  logic [BANKS-1:0] lane_granted;
  logic [BANKS-1:0][LANE_BITS-1:0] lane_index;

  // Pick one request, searching from the pointer
  function automatic logic [LANES-1:0] pick(input logic [LANES-1:0] request, input logic [LANE_BITS-1:0] start);
    logic [LANES-1:0] grant;
    logic found;
    logic [LANE_BITS-1:0] position;
    grant = '0;
    found = 1'b0;
    for (int offset = 0; offset < LANES; offset++) begin
      position = LANE_BITS'((int'(start) + offset) % LANES);
      if (!found && request[position]) begin
        grant[position] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  // Compare the take stamps of every lane pair
  // Stamps wrap, so a lane is behind another only while its stamp lies one to three counts after the other's.
  logic [LANES-1:0][LANES-1:0] behind;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_behind
    for (genvar other = 0; other < LANES; other++) begin : g_other
      wire [STAMP_BITS-1:0] difference = issue_stamp[lane] - issue_stamp[other];
      assign behind[lane][other] = (other != lane) && (difference != '0) && !difference[STAMP_BITS-1];
    end
  end

  // Arbitrate each bank: first successors, a refill that has waited, dependency, other successors, refill
  // A refill read that lost a cycle goes ahead of everything but first successors. Otherwise a walk that
  // decrements the bank in every cycle would leave the ready bitmap no way out.
  logic [BANKS-1:0] refill_hit;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0] first_request;
    logic [LANES-1:0] first_oldest;
    logic [LANES-1:0] first_choice;
    logic [LANES-1:0] other_request;
    logic [LANES-1:0] grant;
    logic [LANE_BITS-1:0] index;
    logic dependency_taken;
    logic refill_taken;
    counter_request_t request;
    logic [STAMP_BITS-1:0] stamp;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign first_request[lane] = issue_valid[lane] && issue_first[lane] && (issue_slot[lane][1:0] == 2'(bank));
      assign other_request[lane] = issue_valid[lane] && !issue_first[lane] && (issue_slot[lane][1:0] == 2'(bank));
    end

    // Keep the first successors with no older one beside them
    // Stamps of completions that waited in the completion queue can wrap into a loop with no oldest lane, and the
    // round robin then takes every first successor to avoid a bank with no grant.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_oldest
      assign first_oldest[lane] = first_request[lane] && ((first_request & behind[lane]) == '0);
    end
    assign first_choice = (first_oldest != '0) ? first_oldest : first_request;

    wire refill_here = refill_pending && (refill_held[1:0] == 2'(bank));

    always_comb begin
      grant = '0;
      dependency_taken = 1'b0;
      refill_taken = 1'b0;
      request = '0;
      if (first_request != '0) begin
        grant = pick(first_choice, pointer[bank]);
      end else if (refill_here && refill_waited) begin
        refill_taken = 1'b1;
        request.kind = COUNTER_READ;
        request.slot = refill_held;
      end else if (dependency_valid[bank]) begin
        dependency_taken = 1'b1;
        request = dependency_request[bank];
      end else if (other_request != '0) begin
        grant = pick(other_request, pointer[bank]);
      end else if (refill_here) begin
        refill_taken = 1'b1;
        request.kind = COUNTER_READ;
        request.slot = refill_held;
      end
      index = '0;
      stamp = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane]) begin
          index = LANE_BITS'(lane);
          stamp = issue_stamp[lane];
          request.kind = COUNTER_SUBTRACT;
          request.slot = issue_slot[lane];
          request.amount = 4'd1;
        end
      end
    end

    assign bank_grant[bank] = grant;
    assign lane_granted[bank] = grant != '0;
    assign lane_index[bank] = index;
    assign dependency_grant[bank] = dependency_taken;
    assign bank_request[bank] = request;
    assign refill_hit[bank] = refill_taken;
    assign bank_first[bank] = first_request != '0;
    assign bank_stamp[bank] = stamp;
  end

  assign refill_grant = refill_hit != '0;

  // Collect lane grants
  always_comb begin
    issue_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      issue_grant = issue_grant | bank_grant[bank];
    end
  end

  // Move each bank pointer past the lane it served
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (lane_granted[bank]) begin
          pointer[bank] <= LANE_BITS'((int'(lane_index[bank]) + 1) % LANES);
        end
      end
    end
  end

  // Hold one refill read until a bank has a free cycle
  assign refill_ready = !refill_pending || refill_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_pending <= 1'b0;
      refill_waited <= 1'b0;
    end else begin
      if (refill_ready) begin
        refill_pending <= refill_valid;
      end
      refill_waited <= refill_pending && !refill_grant;
    end
  end

  wire refill_load = refill_ready && refill_valid;
  wire clk_refill;

  tgl_clock_gate u_cg_refill (
    .clk(clk),
    .enable(refill_load),
    .test_enable(scan_en),
    .gated_clock(clk_refill)
  );

  always_ff @(posedge clk_refill) begin
    refill_held <= refill_slot;
  end

endmodule
