// Dependency unit

module tgl_dependency
  import tgl_pkg::*;
(
  input clk,
  input reset,
  input scan_en,
  input bist_mode,
  input init_done,
  input task_valid,
  output task_ready,
  input [9:0] task_slot,
  input [3:0] task_npred,
  input [7:0][9:0] task_pred,
  input [1:0] task_priority,
  input [9:0] task_wgs,
  output logic [CHECK_QUEUE_DEPTH:0][MAX_PREDS-1:0] unchecked_valid,
  output logic [CHECK_QUEUE_DEPTH:0][MAX_PREDS-1:0][9:0] unchecked_name,
  input [3:0] desc_done_valid,
  input [3:0][9:0] desc_done_slot,
  output [1:0][9:0] probe_slot,
  input [1:0] probe_active,
  input launch_valid,
  input [9:0] launch_slot,
  input [1:0] accept_valid,
  input [1:0][9:0] accept_slot,
  input [1:0] free_valid,
  input [1:0][9:0] free_slot,
  output append_valid,
  output [9:0] append_slot,
  output [9:0] append_task,
  input append_grant,
  output append_satisfied,
  output logic [BANKS-1:0] counter_valid,
  output counter_request_t [BANKS-1:0] counter_request,
  input [BANKS-1:0] counter_grant
);

  localparam int QUEUE_POINTER_BITS = $clog2(CHECK_QUEUE_DEPTH);

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_SETTING,
    ENGINE_APPENDING
  } engine_state_t;

  wire accept = task_valid && task_ready;
  wire accept_engine = accept && (task_npred != 4'd0);
  wire accept_plain = accept && (task_npred == 4'd0);

  // Match a finished descriptor write against a slot
  function automatic logic described_now(input logic [9:0] slot);
    case (slot[1:0])
      2'd0: described_now = desc_done_valid[0] && (desc_done_slot[0][9:2] == slot[9:2]);
      2'd1: described_now = desc_done_valid[1] && (desc_done_slot[1][9:2] == slot[9:2]);
      2'd2: described_now = desc_done_valid[2] && (desc_done_slot[2][9:2] == slot[9:2]);
      default: described_now = desc_done_valid[3] && (desc_done_slot[3][9:2] == slot[9:2]);
    endcase
  endfunction

  // Check queue
  logic [CHECK_QUEUE_DEPTH-1:0] queued;
  logic [CHECK_QUEUE_DEPTH-1:0] queued_described;
  logic [CHECK_QUEUE_DEPTH-1:0][9:0] queued_slot;
  logic [CHECK_QUEUE_DEPTH-1:0][3:0] queued_npred;
  logic [CHECK_QUEUE_DEPTH-1:0][1:0] queued_priority;
  logic [CHECK_QUEUE_DEPTH-1:0][9:0] queued_wgs;
  logic [CHECK_QUEUE_DEPTH-1:0][7:0][9:0] queued_preds;
  logic [CHECK_QUEUE_DEPTH-1:0] queued_set;
  logic [CHECK_QUEUE_DEPTH-1:0] queued_absorb;
  logic [CHECK_QUEUE_DEPTH-1:0][BANKS-1:0] queued_absorb_bank;
  logic [QUEUE_POINTER_BITS-1:0] queue_write;
  logic [QUEUE_POINTER_BITS-1:0] queue_read;

  // Step a queue pointer, wrapping at the depth
  function automatic logic [QUEUE_POINTER_BITS-1:0] next_place(input logic [QUEUE_POINTER_BITS-1:0] place);
    if (place == QUEUE_POINTER_BITS'(CHECK_QUEUE_DEPTH - 1)) begin
      next_place = '0;
    end else begin
      next_place = place + QUEUE_POINTER_BITS'(1);
    end
  endfunction

  wire queue_head = queued[queue_read];
  wire queue_full = queued[queue_write];
  wire [9:0] head_slot = queued_slot[queue_read];
  wire [3:0] head_npred = queued_npred[queue_read];
  wire [7:0][9:0] head_preds = queued_preds[queue_read];
  wire head_setting = queue_head && !queued_set[queue_read];

  // Engine
  engine_state_t state;
  logic [9:0] engine_slot;
  logic [1:0] engine_priority;
  logic [9:0] engine_wgs;
  logic [7:0][9:0] preds;
  logic [3:0] remaining;
  logic [3:0] owed;
  logic advance;
  logic engine_load;

  wire setting = state == ENGINE_SETTING;
  wire appending = state == ENGINE_APPENDING;
  wire last_append = remaining == 4'd1;

  // Finish pipeline of two drain stages and the subtract stage
  logic [1:0] draining;
  logic [1:0][9:0] drain_slot;
  logic [1:0][3:0] drain_owed;
  logic finishing;
  logic [9:0] finish_slot;
  logic [3:0] finish_owed;

  // Predecessor state, read a cycle ahead and corrected by last cycle's slot table writes
  logic [1:0] active_q;
  logic advanced_q;
  logic allocate_q;
  logic [9:0] allocate_slot_q;
  logic launch_q;
  logic [9:0] launch_slot_q;
  logic [1:0] accept_q;
  logic [1:0][9:0] accept_slot_q;
  logic [1:0] free_q;
  logic [1:0][9:0] free_slot_q;

  // Probe the queue head's first name in the cycle before the engine can take it
  // A head whose count is already set goes straight to its checks, so its first probe cannot wait for a set cycle.
  wire probe_head = (state == ENGINE_IDLE) || (appending && last_append);
  assign probe_slot = {probe_head ? head_preds[0] : preds[1], preds[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      advanced_q <= 1'b0;
      allocate_q <= 1'b0;
      launch_q <= 1'b0;
      accept_q <= 2'b00;
      free_q <= 2'b00;
    end else begin
      advanced_q <= advance || engine_load;
      allocate_q <= accept;
      launch_q <= launch_valid;
      accept_q <= accept_valid;
      free_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    active_q <= probe_active;
    allocate_slot_q <= task_slot;
    launch_slot_q <= launch_slot;
    accept_slot_q <= accept_slot;
    free_slot_q <= free_slot;
  end

  logic predecessor_active;
  always_comb begin
    predecessor_active = advanced_q ? active_q[1] : active_q[0];
    if ((allocate_q && (allocate_slot_q == preds[0])) || (launch_q && (launch_slot_q == preds[0]))) begin
      predecessor_active = 1'b1;
    end
    for (int port = 0; port < 2; port++) begin
      if (accept_q[port] && (accept_slot_q[port] == preds[0])) begin
        predecessor_active = 1'b0;
      end
      if (free_q[port] && (free_slot_q[port] == preds[0])) begin
        predecessor_active = 1'b0;
      end
    end
  end

  // Hold the last append while the finish pipeline is full, so the engine never has to drop a granted task
  wire finish_room = !(draining[0] && draining[1] && finishing);
  wire may_append = appending && (!last_append || finish_room);

  // A predecessor that is free, completing or the task itself is already satisfied
  wire already_done = !predecessor_active || (preds[0] == engine_slot);
  assign append_valid = may_append && !already_done;
  assign append_slot = preds[0];
  assign append_task = engine_slot;
  assign advance = may_append && (already_done || append_grant);
  assign append_satisfied = may_append && already_done;

  wire handoff = advance && last_append;

  // Take a task into a full check queue when the engine takes the head without a pool grant
  // The pool grant comes late in the cycle, so only a last name that is already satisfied frees a place early.
  wire head_leaving = appending && last_append && finish_room && already_done;
  wire engine_free = (state == ENGINE_IDLE) || handoff;
  assign engine_load = engine_free && (queue_head || accept_engine);
  wire take_queued = engine_free && queue_head;
  wire queue_push = accept_engine && !(engine_free && !queue_head);

  // Put the finishing subtract ahead of the engine's set, and both ahead of the queue head's set
  wire finish_request = finishing && (finish_owed != 4'd0);
  wire set_blocked = finish_request && (finish_slot[1:0] == engine_slot[1:0]);
  wire set_granted = setting && !set_blocked && counter_grant[engine_slot[1:0]];
  wire head_blocked = (finish_request && (finish_slot[1:0] == head_slot[1:0]))
                      || (setting && (engine_slot[1:0] == head_slot[1:0]));
  wire head_set_granted = head_setting && !head_blocked && counter_grant[head_slot[1:0]];
  wire head_counted = queued_set[queue_read] || head_set_granted;
  wire finish_leave = finishing && ((finish_owed == 4'd0) || counter_grant[finish_slot[1:0]]);

  // Absorb the descriptor write of a task with predecessors until its subtract is issued
  wire engine_absorb = (state != ENGINE_IDLE) && described_now(engine_slot);
  wire [1:0] drain_absorb = {draining[1] && described_now(drain_slot[1]), draining[0] && described_now(drain_slot[0])};
  wire finish_absorb = finishing && !finish_leave && described_now(finish_slot);

  for (genvar entry = 0; entry < CHECK_QUEUE_DEPTH; entry++) begin : g_absorb
    assign queued_absorb[entry] = queued[entry] && described_now(queued_slot[entry]);
    assign queued_absorb_bank[entry] = queued_absorb[entry] ? (BANKS'(1) << queued_slot[entry][1:0]) : '0;
  end

  logic [BANKS-1:0] absorb;
  always_comb begin
    absorb = engine_absorb ? (BANKS'(1) << engine_slot[1:0]) : '0;
    absorb = absorb | (finish_absorb ? (BANKS'(1) << finish_slot[1:0]) : '0);
    absorb = absorb | (drain_absorb[0] ? (BANKS'(1) << drain_slot[0][1:0]) : '0);
    absorb = absorb | (drain_absorb[1] ? (BANKS'(1) << drain_slot[1][1:0]) : '0);
    for (int entry = 0; entry < CHECK_QUEUE_DEPTH; entry++) begin
      absorb = absorb | queued_absorb_bank[entry];
    end
  end

  // Move the check queue
  always_ff @(posedge clk) begin
    if (reset) begin
      queued <= '0;
      queued_described <= '0;
      queued_set <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      for (int entry = 0; entry < CHECK_QUEUE_DEPTH; entry++) begin
        if (queue_push && (queue_write == QUEUE_POINTER_BITS'(entry))) begin
          queued[entry] <= 1'b1;
          queued_described[entry] <= 1'b0;
          queued_set[entry] <= 1'b0;
        end else begin
          if (take_queued && (queue_read == QUEUE_POINTER_BITS'(entry))) begin
            queued[entry] <= 1'b0;
          end
          if (head_set_granted && (queue_read == QUEUE_POINTER_BITS'(entry))) begin
            queued_set[entry] <= 1'b1;
          end
          queued_described[entry] <= queued_described[entry] || queued_absorb[entry];
        end
      end
      if (queue_push) begin
        queue_write <= next_place(queue_write);
      end
      if (take_queued) begin
        queue_read <= next_place(queue_read);
      end
    end
  end

  wire clk_queue;

  tgl_clock_gate u_cg_queue (
    .clk(clk),
    .enable(queue_push),
    .test_enable(scan_en),
    .gated_clock(clk_queue)
  );

  always_ff @(posedge clk_queue) begin
    queued_slot[queue_write] <= task_slot;
    queued_npred[queue_write] <= task_npred;
    queued_priority[queue_write] <= task_priority;
    queued_wgs[queue_write] <= task_wgs;
    queued_preds[queue_write] <= task_pred;
  end

  // Step the engine
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ENGINE_IDLE;
      remaining <= 4'd0;
      owed <= 4'd0;
    end else if (engine_load) begin
      if (take_queued && head_counted) begin
        state <= ENGINE_APPENDING;
      end else begin
        state <= ENGINE_SETTING;
      end
      remaining <= take_queued ? head_npred : task_npred;
      owed <= {3'd0, take_queued && (queued_described[queue_read] || queued_absorb[queue_read])};
    end else begin
      if (handoff) begin
        state <= ENGINE_IDLE;
      end else if (set_granted) begin
        state <= ENGINE_APPENDING;
      end
      if (advance) begin
        remaining <= remaining - 4'd1;
      end
      owed <= owed + {3'd0, append_satisfied} + {3'd0, engine_absorb};
    end
  end

  // Engine task registers
  wire clk_engine;

  tgl_clock_gate u_cg_engine (
    .clk(clk),
    .enable(engine_load | advance),
    .test_enable(scan_en),
    .gated_clock(clk_engine)
  );

  always_ff @(posedge clk_engine) begin
    if (engine_load && take_queued) begin
      engine_slot <= head_slot;
      engine_priority <= queued_priority[queue_read];
      engine_wgs <= queued_wgs[queue_read];
      preds <= head_preds;
    end else if (engine_load) begin
      engine_slot <= task_slot;
      engine_priority <= task_priority;
      engine_wgs <= task_wgs;
      preds <= task_pred;
    end else begin
      preds <= {10'd0, preds[7:1]};
    end
  end

  // Step the finish pipeline, closing gaps ahead of a waiting subtract
  wire finish_open = !finishing || finish_leave;
  wire second_open = !draining[1] || finish_open;
  wire first_open = !draining[0] || second_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 2'b00;
      finishing <= 1'b0;
    end else begin
      if (first_open) begin
        draining[0] <= handoff;
      end
      if (second_open) begin
        draining[1] <= draining[0];
      end
      if (finish_open) begin
        finishing <= draining[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      drain_slot[0] <= engine_slot;
      drain_owed[0] <= owed + {3'd0, append_satisfied} + {3'd0, engine_absorb};
    end else if (draining[0]) begin
      drain_owed[0] <= drain_owed[0] + {3'd0, drain_absorb[0]};
    end
    if (second_open && draining[0]) begin
      drain_slot[1] <= drain_slot[0];
      drain_owed[1] <= drain_owed[0] + {3'd0, drain_absorb[0]};
    end else if (draining[1]) begin
      drain_owed[1] <= drain_owed[1] + {3'd0, drain_absorb[1]};
    end
    if (finish_open && draining[1]) begin
      finish_slot <= drain_slot[1];
      finish_owed <= drain_owed[1] + {3'd0, drain_absorb[1]};
    end else if (finishing) begin
      finish_owed <= finish_owed + {3'd0, finish_absorb};
    end
  end

  // Names not yet checked, for the allocator
  for (genvar name = 0; name < MAX_PREDS; name++) begin : g_unchecked
    assign unchecked_valid[0][name] = (state != ENGINE_IDLE) && (4'(name) < remaining);
    assign unchecked_name[0][name] = preds[name];
    for (genvar entry = 0; entry < CHECK_QUEUE_DEPTH; entry++) begin : g_entry
      assign unchecked_valid[entry + 1][name] = queued[entry] && (4'(name) < queued_npred[entry]);
      assign unchecked_name[entry + 1][name] = queued_preds[entry][name];
    end
  end

  // Per-bank queues of counter sets and guard removals
  logic [BANKS-1:0] set_full;
  logic [BANKS-1:0] credit_empty;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic set_valid;
    logic [19:0] set_data;
    logic [$clog2(SET_QUEUE_DEPTH):0] set_count;
    logic guard_valid;
    logic [7:0] guard_row;
    logic [$clog2(GUARD_QUEUE_DEPTH):0] credits;
    logic finish_here;
    logic setting_here;
    logic head_here;
    logic set_pop;
    logic guard_pop;
    wire ours = task_slot[1:0] == 2'(bank);

    // Both queues hold only the slot's row, since its low two bits are the bank
    tgl_tracker_fifo #(.WIDTH(20), .DEPTH(SET_QUEUE_DEPTH)) u_set (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .push(accept_plain && ours),
      .push_data({task_wgs, task_priority, task_slot[9:2]}),
      .pop(set_pop),
      .valid(set_valid),
      .data(set_data),
      .count(set_count)
    );

    // The guard queue needs no fill count, because credits taken at allocation keep it from overflowing
    /* verilator lint_off PINCONNECTEMPTY */
    tgl_tracker_fifo #(.WIDTH(8), .DEPTH(GUARD_QUEUE_DEPTH)) u_guard (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .push(desc_done_valid[bank] && !absorb[bank]),
      .push_data(desc_done_slot[bank][9:2]),
      .pop(guard_pop),
      .valid(guard_valid),
      .data(guard_row),
      .count()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Choose the finishing subtract, the engine's set, the queue head's set, counter sets, then guard removals
    // The subtract goes first because its task is older and holds the pipeline that the engine hands off to.
    always_comb begin
      finish_here = finish_request && (finish_slot[1:0] == 2'(bank));
      setting_here = setting && (engine_slot[1:0] == 2'(bank));
      head_here = head_setting && (head_slot[1:0] == 2'(bank));
      counter_valid[bank] = finish_here || setting_here || head_here || set_valid || guard_valid;
      counter_request[bank] = '0;
      set_pop = 1'b0;
      guard_pop = 1'b0;
      if (finish_here) begin
        counter_request[bank].kind = COUNTER_SUBTRACT;
        counter_request[bank].slot = finish_slot;
        counter_request[bank].amount = finish_owed;
      end else if (setting_here) begin
        counter_request[bank].kind = COUNTER_SET;
        counter_request[bank].slot = engine_slot;
        counter_request[bank].amount = remaining + 4'd1;
        counter_request[bank].task_priority = engine_priority;
        counter_request[bank].wgs = engine_wgs;
      end else if (head_here) begin
        counter_request[bank].kind = COUNTER_SET;
        counter_request[bank].slot = head_slot;
        counter_request[bank].amount = head_npred + 4'd1;
        counter_request[bank].task_priority = queued_priority[queue_read];
        counter_request[bank].wgs = queued_wgs[queue_read];
      end else if (set_valid) begin
        counter_request[bank].kind = COUNTER_SET;
        counter_request[bank].slot = {set_data[7:0], 2'(bank)};
        counter_request[bank].amount = 4'd1;
        counter_request[bank].task_priority = set_data[9:8];
        counter_request[bank].wgs = set_data[19:10];
        set_pop = counter_grant[bank];
      end else if (guard_valid) begin
        counter_request[bank].kind = COUNTER_SUBTRACT;
        counter_request[bank].slot = {guard_row, 2'(bank)};
        counter_request[bank].amount = 4'd1;
        guard_pop = counter_grant[bank];
      end
    end

    // Every accepted task holds a guard queue place until its descriptor write is handled
    always_ff @(posedge clk) begin
      if (reset) begin
        credits <= ($clog2(GUARD_QUEUE_DEPTH) + 1)'(GUARD_QUEUE_DEPTH);
      end else begin
        credits <= credits - ($clog2(GUARD_QUEUE_DEPTH) + 1)'(accept && ours)
                   + ($clog2(GUARD_QUEUE_DEPTH) + 1)'(guard_pop) + ($clog2(GUARD_QUEUE_DEPTH) + 1)'(absorb[bank]);
      end
    end

    assign set_full[bank] = set_count == ($clog2(SET_QUEUE_DEPTH) + 1)'(SET_QUEUE_DEPTH);
    assign credit_empty[bank] = credits == '0;
  end

  // A task with predecessors also needs a place in the check queue
  // Only the task's own bank counts, so a busy bank never holds a task bound for another
  assign task_ready = init_done && !bist_mode && !set_full[task_slot[1:0]] && !credit_empty[task_slot[1:0]]
                      && ((task_npred == 4'd0) || !queue_full || head_leaving);

endmodule
