// Completion intake

module tgl_completion
  import tgl_pkg::*;
(
  input clk,
  input reset,
  input scan_en,
  input bist_mode,
  input init_done,
  input [1:0] comp_valid,
  input [19:0] comp_task,
  output logic comp_ready,
  output [1:0][31:0] check_group,
  output [1:0][31:0] check_entry,
  input [1:0] check_launched,
  output [1:0] complete_valid,
  output [1:0] accept_valid,
  output [1:0][9:0] accept_slot,
  output logic [1:0] comp_error,
  input write_waiting,
  input [LANES-1:0] lane_idle,
  output logic [LANES-1:0] lane_load,
  output logic [LANES-1:0] lane_fresh,
  output logic [LANES-1:0] lane_start,
  output logic lane_start_possible,
  output logic [LANES-1:0][9:0] lane_slot,
  output logic [LANES-1:0][STAMP_BITS-1:0] lane_stamp
);

  localparam int DEPTH = COMPLETION_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [1:0] valid_q;
  logic any_valid_q;
  logic [1:0][9:0] task_q;
  logic [STAMP_BITS-1:0] take_count;
  logic [STAMP_BITS-1:0] take_stamp;
  logic [DEPTH-1:0][9:0] queue;
  logic [DEPTH-1:0] queue_accepted;
  logic [DEPTH-1:0][STAMP_BITS-1:0] queue_stamp;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS:0] count;

  // Register the completion port at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 2'b00;
    end else begin
      valid_q <= comp_valid & {2{comp_ready}};
    end
  end

  always_ff @(posedge clk) begin
    task_q <= comp_task;
    take_stamp <= take_count;
  end

  // Count cycles for the take stamps
  // The count is registered beside the slots at the pins, so both completions of a pair carry the stamp of their
  // take cycle and a completion that waits in the queue keeps it.
  always_ff @(posedge clk) begin
    if (reset) begin
      take_count <= '0;
    end else begin
      take_count <= take_count + 1'b1;
    end
  end

  // Decode each slot into group and entry lines
  // The slot-table read is then an AND-OR of one-hot lines, which keeps the 1,024-way select
  // and its fanout off the lane-assignment path. The decode follows the pin register, because
  // the 812 ps input budget leaves no room for it ahead of the register.
  logic [1:0][31:0] group_lines;
  logic [1:0][31:0] entry_lines;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lines
    assign group_lines[lane] = 32'd1 << task_q[lane][9:5];
    assign entry_lines[lane] = 32'd1 << task_q[lane][4:0];
  end

  // Check the slot state and drop lane 1 when it repeats lane 0
  wire same = valid_q[0] && valid_q[1] && (task_q[0] == task_q[1]);
  assign check_group = group_lines;
  assign check_entry = entry_lines;
  assign complete_valid = {valid_q[1] && !same, valid_q[0]};
  assign accept_valid = complete_valid & check_launched;
  assign accept_slot = task_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      comp_error <= 2'b00;
    end else begin
      comp_error <= valid_q & ~accept_valid;
    end
  end

  // Line up queued completions ahead of new ones
  // Lanes are assigned and completions queued before the slot check is known. The check result only sets a started
  // lane's busy bit and a queued completion's accepted bit, to keep the slot-table read off the lane and queue data.
  // A queued completion that was not accepted loads a lane when its turn comes but does not start it.
  wire [1:0] queued = (count >= 2) ? 2'd2 : count[1:0];
  wire [1:0] offered = {1'b0, complete_valid[0]} + {1'b0, complete_valid[1]};
  wire [9:0] new_first = complete_valid[0] ? task_q[0] : task_q[1];
  wire new_first_accepted = complete_valid[0] ? accept_valid[0] : accept_valid[1];
  wire [9:0] queue_first = queue[head];
  wire [9:0] queue_second = queue[POINTER_BITS'(head + 1'b1)];
  wire [2:0] candidates = {1'b0, queued} + {1'b0, offered};

  // Give at most two of them to idle lanes, lowest lane first
  logic [2:0] idle_count;
  logic [1:0] assigned;
  always_comb begin
    idle_count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      idle_count = idle_count + {2'd0, lane_idle[lane]};
    end
    assigned = 2'd2;
    if (candidates < 3'd2) begin
      assigned = candidates[1:0];
    end
    if (idle_count < {1'b0, assigned}) begin
      assigned = idle_count[1:0];
    end
  end

  wire [1:0] popped = (assigned < queued) ? assigned : queued;
  wire [1:0] taken_new = assigned - popped;

  // Candidate 0 and 1 with their start conditions
  wire [9:0] candidate_first = (popped != 2'd0) ? queue_first : new_first;
  wire start_first = (popped != 2'd0) ? queue_accepted[head] : new_first_accepted;
  wire [9:0] candidate_second = (popped == 2'd2) ? queue_second : ((popped == 2'd1) ? new_first : task_q[1]);
  wire second_accepted = (popped == 2'd1) ? new_first_accepted : accept_valid[1];
  wire start_second = (popped == 2'd2) ? queue_accepted[POINTER_BITS'(head + 1'b1)] : second_accepted;
  wire fresh_first = popped == 2'd0;
  wire fresh_second = popped != 2'd2;
  wire [STAMP_BITS-1:0] stamp_first = (popped != 2'd0) ? queue_stamp[head] : take_stamp;
  wire [STAMP_BITS-1:0] stamp_second = (popped == 2'd2) ? queue_stamp[POINTER_BITS'(head + 1'b1)] : take_stamp;

  // Load each assigned lane and start it when its completion is accepted
  always_comb begin
    logic [2:0] rank;
    rank = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_load[lane] = 1'b0;
      lane_start[lane] = 1'b0;
      lane_fresh[lane] = fresh_first;
      lane_slot[lane] = candidate_first;
      lane_stamp[lane] = stamp_first;
      if (lane_idle[lane] && (rank == 3'd0) && (assigned != 2'd0)) begin
        lane_load[lane] = 1'b1;
        lane_start[lane] = start_first;
      end
      if (lane_idle[lane] && (rank == 3'd1) && (assigned == 2'd2)) begin
        lane_load[lane] = 1'b1;
        lane_start[lane] = start_second;
        lane_fresh[lane] = fresh_second;
        lane_slot[lane] = candidate_second;
        lane_stamp[lane] = stamp_second;
      end
      rank = rank + {2'd0, lane_idle[lane]};
    end
  end

  // Queue the completions that no lane took
  wire push_first = (taken_new == 2'd0) ? (offered != 2'd0) : ((taken_new == 2'd1) && (offered == 2'd2));
  wire [9:0] push_first_slot = (taken_new == 2'd0) ? new_first : task_q[1];
  wire push_first_accepted = (taken_new == 2'd0) ? new_first_accepted : accept_valid[1];
  wire push_second = (taken_new == 2'd0) && (offered == 2'd2);
  wire [1:0] pushed = {1'b0, push_first} + {1'b0, push_second};
  wire [POINTER_BITS-1:0] tail = POINTER_BITS'(head + count);
  wire [POINTER_BITS:0] count_kept = count - {{(POINTER_BITS - 1){1'b0}}, popped};
  wire [POINTER_BITS:0] count_next = (pushed == 2'd2) ? count_kept + (POINTER_BITS + 1)'(2) : ((pushed == 2'd1) ? count_kept + (POINTER_BITS + 1)'(1) : count_kept);

  // Keep room for every completion that can still arrive, counted from registers alone to keep the path short
  wire [POINTER_BITS+1:0] room_needed = (POINTER_BITS + 2)'(count) + (POINTER_BITS + 2)'(valid_q[0]) + (POINTER_BITS + 2)'(valid_q[1])
                                        + (comp_ready ? (POINTER_BITS + 2)'(2) : '0) + (POINTER_BITS + 2)'(2);

  // Pause after a pair whose heads share a pool bank, and while an append's head write waits
  // The pair reads its heads in cycles 2 and 3, so a completion taken in the next cycle would miss its own cycle 2.
  // Head reads of lanes loaded from the pins rank above a waiting write, so the pause is what lets the write into
  // its bank. The pair compare sits right at the pins to fit their input delay.
  wire pair_one_bank = comp_valid[0] && comp_valid[1] && comp_ready && (comp_task[1:0] == comp_task[11:10]);
  wire pause = pair_one_bank || write_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      count <= '0;
      comp_ready <= 1'b0;
    end else begin
      head <= POINTER_BITS'(head + popped);
      count <= count_next;
      comp_ready <= init_done && !bist_mode && (room_needed <= (POINTER_BITS + 2)'(DEPTH)) && !pause;
    end
  end

  // Flag a possible lane start or queue write a cycle ahead
  // The clock-gate enables use these flags, because the lane load and the queue write come late through the lane
  // assignment.
  // Each flag is high whenever its late condition can be, and the gated registers keep their own load conditions.
  always_ff @(posedge clk) begin
    if (reset) begin
      any_valid_q <= 1'b0;
      lane_start_possible <= 1'b0;
    end else begin
      any_valid_q <= (comp_valid & {2{comp_ready}}) != 2'b00;
      lane_start_possible <= ((comp_valid & {2{comp_ready}}) != 2'b00) || (valid_q != 2'b00) || (count != '0);
    end
  end

  wire clk_queue;

  tgl_clock_gate u_cg_queue (
    .clk(clk),
    .enable(any_valid_q),
    .test_enable(scan_en),
    .gated_clock(clk_queue)
  );

  always_ff @(posedge clk_queue) begin
    if (push_first) begin
      queue[tail] <= push_first_slot;
      queue_accepted[tail] <= push_first_accepted;
      queue_stamp[tail] <= take_stamp;
    end
    if (push_second) begin
      queue[POINTER_BITS'(tail + 1'b1)] <= task_q[1];
      queue_accepted[POINTER_BITS'(tail + 1'b1)] <= accept_valid[1];
      queue_stamp[POINTER_BITS'(tail + 1'b1)] <= take_stamp;
    end
  end

endmodule
