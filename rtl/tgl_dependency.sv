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
  output appends_busy,
  input [3:0] desc_done_valid,
  input [3:0][9:0] desc_done_slot,
  output [1:0][9:0] probe_slot,
  input [1:0] probe_active,
  input launch_valid,
  input [9:0] launch_slot,
  input [1:0] accept_valid,
  input [1:0][9:0] accept_slot,
  input free_valid,
  input [9:0] free_slot,
  output append_valid,
  output [9:0] append_slot,
  output [9:0] append_task,
  input append_grant,
  output append_satisfied,
  output logic [BANKS-1:0] counter_valid,
  output counter_request_t [BANKS-1:0] counter_request,
  input [BANKS-1:0] counter_grant
);

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_SETTING,
    ENGINE_APPENDING,
    ENGINE_DRAINING,
    ENGINE_FINISHING
  } engine_state_t;

  engine_state_t state;
  logic [9:0] engine_slot;
  logic [3:0] engine_npred;
  logic [1:0] engine_priority;
  logic [9:0] engine_wgs;
  logic [7:0][9:0] preds;
  logic [3:0] remaining;
  logic [3:0] owed;
  logic drain_second;

  wire accept = task_valid && task_ready;
  wire accept_engine = accept && (task_npred != 4'd0);
  wire accept_plain = accept && (task_npred == 4'd0);

  // Predecessor state, read a cycle ahead and corrected by last cycle's slot table writes
  logic [1:0] active_q;
  logic advanced_q;
  logic allocate_q;
  logic [9:0] allocate_slot_q;
  logic launch_q;
  logic [9:0] launch_slot_q;
  logic [1:0] accept_q;
  logic [1:0][9:0] accept_slot_q;
  logic free_q;
  logic [9:0] free_slot_q;
  logic advance;

  assign probe_slot = {preds[1], preds[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      advanced_q <= 1'b0;
      allocate_q <= 1'b0;
      launch_q <= 1'b0;
      accept_q <= 2'b00;
      free_q <= 1'b0;
    end else begin
      advanced_q <= advance;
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
    end
    if (free_q && (free_slot_q == preds[0])) begin
      predecessor_active = 1'b0;
    end
  end

  // A predecessor that is free, completing or the task itself is already satisfied
  wire appending = state == ENGINE_APPENDING;
  wire already_done = !predecessor_active || (preds[0] == engine_slot);
  assign append_valid = appending && !already_done;
  assign append_slot = preds[0];
  assign append_task = engine_slot;
  assign advance = appending && (already_done || append_grant);
  assign append_satisfied = appending && already_done;

  // Engine counter operations: set at allocation, subtract the satisfied ones and a held guard at the end
  wire engine_request = (state == ENGINE_SETTING) || ((state == ENGINE_FINISHING) && (owed != 4'd0));
  wire engine_granted = engine_request && counter_grant[engine_slot[1:0]];
  wire finishing_now = (state == ENGINE_FINISHING) && ((owed == 4'd0) || engine_granted);

  counter_request_t engine_operation;
  always_comb begin
    engine_operation = '0;
    engine_operation.slot = engine_slot;
    if (state == ENGINE_SETTING) begin
      engine_operation.kind = COUNTER_SET;
      engine_operation.amount = engine_npred + 4'd1;
      engine_operation.task_priority = engine_priority;
      engine_operation.wgs = engine_wgs;
    end else begin
      engine_operation.kind = COUNTER_SUBTRACT;
      engine_operation.amount = owed;
    end
  end

  // Descriptor writes for the engine's task wait for its appends
  logic [BANKS-1:0] absorb;
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      absorb[bank] = desc_done_valid[bank] && (state != ENGINE_IDLE) && !finishing_now && (desc_done_slot[bank] == engine_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ENGINE_IDLE;
      remaining <= 4'd0;
      owed <= 4'd0;
      drain_second <= 1'b0;
    end else begin
      case (state)
        ENGINE_IDLE: begin
          if (accept_engine) begin
            state <= ENGINE_SETTING;
            remaining <= task_npred;
          end
        end
        ENGINE_SETTING: begin
          if (engine_granted) begin
            state <= ENGINE_APPENDING;
          end
        end
        ENGINE_APPENDING: begin
          if (advance) begin
            remaining <= remaining - 4'd1;
            if (remaining == 4'd1) begin
              state <= ENGINE_DRAINING;
              drain_second <= 1'b0;
            end
          end
        end
        ENGINE_DRAINING: begin
          drain_second <= 1'b1;
          if (drain_second) begin
            state <= ENGINE_FINISHING;
          end
        end
        default: begin
          if (finishing_now) begin
            state <= ENGINE_IDLE;
          end
        end
      endcase

      // Count satisfied predecessors and a descriptor write that arrived during the appends
      if (accept_engine) begin
        owed <= 4'd0;
      end else begin
        owed <= owed + {3'd0, append_satisfied} + {3'd0, absorb != '0};
      end
    end
  end

  // Engine task registers
  wire clk_engine;

  tgl_clock_gate u_cg_engine (
    .clk(clk),
    .enable(accept_engine | advance),
    .test_enable(scan_en),
    .gated_clock(clk_engine)
  );

  always_ff @(posedge clk_engine) begin
    if (accept_engine) begin
      engine_slot <= task_slot;
      engine_npred <= task_npred;
      engine_priority <= task_priority;
      engine_wgs <= task_wgs;
      preds <= task_pred;
    end else begin
      preds <= {10'd0, preds[7:1]};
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
    logic engine_here;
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

    // Choose the engine, then counter sets, then guard removals
    always_comb begin
      engine_here = engine_request && (engine_slot[1:0] == 2'(bank));
      counter_valid[bank] = engine_here || set_valid || guard_valid;
      counter_request[bank] = '0;
      set_pop = 1'b0;
      guard_pop = 1'b0;
      if (engine_here) begin
        counter_request[bank] = engine_operation;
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

  assign task_ready = init_done && !bist_mode && (set_full == '0) && (credit_empty == '0);
  assign appends_busy = state != ENGINE_IDLE;

endmodule
