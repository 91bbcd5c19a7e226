// Dependency tracker

module tgl_tracker
  import tgl_pkg::*;
(
  input clk,
  input reset,
  input scan_en,
  input bist_mode,
  input [1:0] comp_valid,
  input [19:0] comp_task,
  output comp_ready,
  input task_valid,
  output task_ready,
  input [9:0] task_slot,
  input [3:0] task_npred,
  input [7:0][9:0] task_pred,
  input [1:0] task_priority,
  input [9:0] task_wgs,
  output [CHECK_QUEUE_DEPTH:0][MAX_PREDS-1:0] unchecked_valid,
  output [CHECK_QUEUE_DEPTH:0][MAX_PREDS-1:0][9:0] unchecked_name,
  input [3:0] desc_done_valid,
  input [3:0][9:0] desc_done_slot,
  output [LANES-1:0] slot_free_valid,
  output [LANES-1:0][9:0] slot_free_slot,
  output [3:0] ready_valid,
  output [3:0] ready_first,
  output [3:0][STAMP_BITS-1:0] ready_stamp,
  output [3:0][9:0] ready_slot,
  output [3:0][1:0] ready_priority,
  output [3:0][9:0] ready_wgs,
  input refill_valid,
  input [9:0] refill_slot,
  output refill_ready,
  output logic refill_rsp_valid,
  output logic [9:0] refill_rsp_slot,
  output logic [1:0] refill_rsp_priority,
  output logic [9:0] refill_rsp_wgs,
  input launch_fire,
  input [9:0] launch_slot,
  output init_done,
  output logic [10:0] pool_available,
  output [1:0] comp_error,
  input sp_test_t pool_test [2],
  output [7:0][63:0] pool_test_rdata,
  input rf_test_t counter_test,
  output [3:0][63:0] counter_test_rdata
);

  // Slot table
  logic [1:0][31:0] check_group;
  logic [1:0][31:0] check_entry;
  logic [1:0] check_launched;
  logic [1:0] complete_valid;
  logic [1:0] accept_valid;
  logic [1:0][9:0] accept_slot;
  logic [1:0][9:0] probe_slot;
  logic [1:0] probe_active;
  logic [LANES-1:0] free_request;
  logic [LANES-1:0] free_grant;
  logic [LANES-1:0] free_valid;
  logic [LANES-1:0][9:0] free_slot;
  logic [1:0] free_any;
  logic [1:0][9:0] free_chosen;

  wire task_accept = task_valid && task_ready;

  tgl_slot_table u_slot_table (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .allocate_valid(task_accept),
    .allocate_slot(task_slot),
    .launch_valid(launch_fire),
    .launch_slot(launch_slot),
    .complete_valid(complete_valid),
    .free_valid(free_any),
    .free_slot(free_chosen),
    .check_group(check_group),
    .check_entry(check_entry),
    .check_launched(check_launched),
    .probe_slot(probe_slot),
    .probe_active(probe_active)
  );

  // Completion intake
  logic write_waiting;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_load;
  logic [LANES-1:0] lane_fresh;
  logic [LANES-1:0] lane_start;
  logic lane_start_possible;
  logic [LANES-1:0][9:0] lane_slot;
  logic [LANES-1:0][STAMP_BITS-1:0] lane_stamp;

  tgl_completion u_completion (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .init_done(init_done),
    .comp_valid(comp_valid),
    .comp_task(comp_task),
    .comp_ready(comp_ready),
    .check_group(check_group),
    .check_entry(check_entry),
    .check_launched(check_launched),
    .complete_valid(complete_valid),
    .accept_valid(accept_valid),
    .accept_slot(accept_slot),
    .comp_error(comp_error),
    .write_waiting(write_waiting),
    .lane_idle(lane_idle),
    .lane_load(lane_load),
    .lane_fresh(lane_fresh),
    .lane_start(lane_start),
    .lane_start_possible(lane_start_possible),
    .lane_slot(lane_slot),
    .lane_stamp(lane_stamp)
  );

  // Dependency unit
  logic append_valid;
  logic [9:0] append_slot;
  logic [9:0] append_task;
  logic append_grant;
  logic append_satisfied;
  logic append_unused;
  logic [BANKS-1:0] dependency_valid;
  counter_request_t [BANKS-1:0] dependency_request;
  logic [BANKS-1:0] dependency_grant;

  tgl_dependency u_dependency (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .init_done(init_done),
    .task_valid(task_valid),
    .task_ready(task_ready),
    .task_slot(task_slot),
    .task_npred(task_npred),
    .task_pred(task_pred),
    .task_priority(task_priority),
    .task_wgs(task_wgs),
    .unchecked_valid(unchecked_valid),
    .unchecked_name(unchecked_name),
    .desc_done_valid(desc_done_valid),
    .desc_done_slot(desc_done_slot),
    .probe_slot(probe_slot),
    .probe_active(probe_active),
    .launch_valid(launch_fire),
    .launch_slot(launch_slot),
    .accept_valid(accept_valid),
    .accept_slot(accept_slot),
    .free_valid(free_any),
    .free_slot(free_chosen),
    .append_valid(append_valid),
    .append_slot(append_slot),
    .append_task(append_task),
    .append_grant(append_grant),
    .append_satisfied(append_satisfied),
    .counter_valid(dependency_valid),
    .counter_request(dependency_request),
    .counter_grant(dependency_grant)
  );

  // Successor pool
  logic [LANES-1:0] read_valid;
  logic [LANES-1:0] read_head;
  logic [LANES-1:0] read_fresh;
  logic [LANES-1:0][9:0] read_address;
  logic [LANES-1:0] read_grant;
  logic [LANES-1:0] response_valid;
  logic [LANES-1:0][53:0] response_data;
  logic [LANES-1:0] clear_valid;
  logic [LANES-1:0][9:0] clear_slot;
  logic [LANES-1:0] clear_grant;
  logic [LANES-1:0] return_valid;
  logic [LANES-1:0][9:0] return_first;
  logic [LANES-1:0][9:0] return_last;
  logic [LANES-1:0][10:0] return_count;
  logic [LANES-1:0] return_grant;
  logic returned_valid;
  logic [10:0] returned_count;

  tgl_pool u_pool (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .init_done(init_done),
    .append_valid(append_valid),
    .append_slot(append_slot),
    .append_task(append_task),
    .append_grant(append_grant),
    .append_unused(append_unused),
    .read_valid(read_valid),
    .read_head(read_head),
    .read_fresh(read_fresh),
    .read_address(read_address),
    .read_grant(read_grant),
    .response_valid(response_valid),
    .response_data(response_data),
    .clear_valid(clear_valid),
    .clear_slot(clear_slot),
    .clear_grant(clear_grant),
    .return_valid(return_valid),
    .return_first(return_first),
    .return_last(return_last),
    .return_count(return_count),
    .return_grant(return_grant),
    .returned_valid(returned_valid),
    .returned_count(returned_count),
    .write_waiting(write_waiting),
    .pool_test(pool_test),
    .pool_test_rdata(pool_test_rdata)
  );

  // Walker lanes
  logic [LANES-1:0] issue_valid;
  logic [LANES-1:0][9:0] issue_slot;
  logic [LANES-1:0] issue_first;
  logic [LANES-1:0][STAMP_BITS-1:0] issue_stamp;
  logic [LANES-1:0] issue_grant;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tgl_walker u_lane (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .start_load(lane_load[lane]),
      .start_valid(lane_start[lane]),
      .start_possible(lane_start_possible),
      .start_fresh(lane_fresh[lane]),
      .start_slot(lane_slot[lane]),
      .start_stamp(lane_stamp[lane]),
      .idle(lane_idle[lane]),
      .read_valid(read_valid[lane]),
      .read_head(read_head[lane]),
      .read_fresh(read_fresh[lane]),
      .read_address(read_address[lane]),
      .read_grant(read_grant[lane]),
      .response_valid(response_valid[lane]),
      .response_data(response_data[lane]),
      .clear_valid(clear_valid[lane]),
      .clear_slot(clear_slot[lane]),
      .clear_grant(clear_grant[lane]),
      .return_valid(return_valid[lane]),
      .return_first(return_first[lane]),
      .return_last(return_last[lane]),
      .return_count(return_count[lane]),
      .return_grant(return_grant[lane]),
      .issue_valid(issue_valid[lane]),
      .issue_slot(issue_slot[lane]),
      .issue_first(issue_first[lane]),
      .issue_stamp(issue_stamp[lane]),
      .issue_grant(issue_grant[lane]),
      .free_request(free_request[lane]),
      .free_grant(free_grant[lane]),
      .free_valid(free_valid[lane]),
      .free_slot(free_slot[lane])
    );
  end

  // Free two slots per cycle, lowest lanes first
  // Completions are retired at up to one per cycle, so a single free port would run with no room to catch up
  // after a burst, and the lanes would wait on it.
  always_comb begin
    logic [1:0] granted;
    logic [1:0] freed;
    granted = '0;
    freed = '0;
    free_grant = '0;
    free_any = '0;
    free_chosen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if ((granted != 2'd2) && free_request[lane]) begin
        free_grant[lane] = 1'b1;
        granted = granted + 2'd1;
      end
      if (free_valid[lane] && (freed != 2'd2)) begin
        free_any[freed[0]] = 1'b1;
        free_chosen[freed[0]] = free_slot[lane];
        freed = freed + 2'd1;
      end
    end
  end

  assign slot_free_valid = free_valid;
  assign slot_free_slot = free_slot;

  // Crossbar to the counter banks
  counter_request_t [BANKS-1:0] bank_request;
  logic [BANKS-1:0] bank_first;
  logic [BANKS-1:0][STAMP_BITS-1:0] bank_stamp;

  tgl_crossbar u_crossbar (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .issue_first(issue_first),
    .issue_stamp(issue_stamp),
    .issue_grant(issue_grant),
    .dependency_valid(dependency_valid),
    .dependency_request(dependency_request),
    .dependency_grant(dependency_grant),
    .refill_valid(refill_valid),
    .refill_slot(refill_slot),
    .refill_ready(refill_ready),
    .bank_request(bank_request),
    .bank_first(bank_first),
    .bank_stamp(bank_stamp)
  );

  // Counter banks
  logic [BANKS-1:0] refill_hit;
  logic [BANKS-1:0][9:0] refill_hit_slot;
  logic [BANKS-1:0][1:0] refill_hit_priority;
  logic [BANKS-1:0][9:0] refill_hit_wgs;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_counter
    tgl_counter_bank u_bank (
      .clk(clk),
      .reset(reset),
      .bist_mode(bist_mode),
      .request(bank_request[bank]),
      .request_first(bank_first[bank]),
      .request_stamp(bank_stamp[bank]),
      .ready_valid(ready_valid[bank]),
      .ready_first(ready_first[bank]),
      .ready_stamp(ready_stamp[bank]),
      .ready_slot(ready_slot[bank]),
      .ready_priority(ready_priority[bank]),
      .ready_wgs(ready_wgs[bank]),
      .refill_valid(refill_hit[bank]),
      .refill_slot(refill_hit_slot[bank]),
      .refill_priority(refill_hit_priority[bank]),
      .refill_wgs(refill_hit_wgs[bank]),
      .test(counter_test),
      .test_rdata(counter_test_rdata[bank])
    );
  end

  // Refill answer from the one bank that served it
  always_comb begin
    refill_rsp_valid = refill_hit != '0;
    refill_rsp_slot = '0;
    refill_rsp_priority = '0;
    refill_rsp_wgs = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (refill_hit[bank]) begin
        refill_rsp_slot = refill_hit_slot[bank];
        refill_rsp_priority = refill_hit_priority[bank];
        refill_rsp_wgs = refill_hit_wgs[bank];
      end
    end
  end

  // Free overflow entries not reserved by an enqueue
  // Returned reservations and entries are counted a cycle late, which only delays their release.
  logic [1:0] unused_q;
  logic [10:0] returned_q;

  // Form both sums ahead of the handshake
  wire [10:0] available_kept = pool_available + {9'd0, unused_q} + returned_q;
  wire [10:0] available_reserved = available_kept - {7'd0, task_npred};

  always_ff @(posedge clk) begin
    if (reset) begin
      unused_q <= 2'd0;
      returned_q <= 11'd0;
      pool_available <= 11'(POOL_ENTRIES);
    end else begin
      unused_q <= {1'b0, append_satisfied} + {1'b0, append_unused};
      returned_q <= returned_valid ? returned_count : 11'd0;
      pool_available <= task_accept ? available_reserved : available_kept;
    end
  end

endmodule
