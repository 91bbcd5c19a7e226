// Kurnool-TGL testbench
`timescale 1ns/1ps
/* verilator lint_off ZERODLY */

module tgl_tb;
  import tgl_pkg::*;
  import tgl_ref_model::*;

  // Clock
  real period_ns = 1.25;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic enq_valid = 1'b0;
  wire enq_ready;
  logic [255:0] enq_data = '0;
  wire stat_valid;
  logic stat_ready = 1'b1;
  wire [63:0] stat_data;
  wire launch_valid;
  wire [9:0] launch_task;
  wire [9:0] launch_wgs;
  wire [127:0] launch_desc;
  logic credit_return = 1'b0;
  logic [1:0] comp_valid = 2'b00;
  logic [19:0] comp_task = '0;
  wire comp_ready;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic bist_mode = 1'b0;
  wire bist_done;
  wire bist_fail;
  wire [4:0] bist_fail_macro;

  tgl dut (
    .clk(clk),
    .rst_n(rst_n),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_data(enq_data),
    .stat_valid(stat_valid),
    .stat_ready(stat_ready),
    .stat_data(stat_data),
    .launch_valid(launch_valid),
    .launch_task(launch_task),
    .launch_wgs(launch_wgs),
    .launch_desc(launch_desc),
    .credit_return(credit_return),
    .comp_valid(comp_valid),
    .comp_task(comp_task),
    .comp_ready(comp_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_macro(bist_fail_macro)
  );

  tgl_model model = new();

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int stall = 0;
  longint cycle_limit = 60000;

  // Traffic settings, changed by the runs
  int stat_ready_pct = 100;
  int enq_gap_pct = 0;
  int comp_gap_pct = 0;
  int pair_pct = 50;
  int lane1_pct = 0;
  int credit_delay_min = 2;
  int credit_delay_max = 2;
  int exec_delay_min = 20;
  int exec_delay_max = 100;
  bit hold_all = 0;
  bit credit_hold = 0;
  int credit_grant = 0;
  int extra_returns = 0;
  bit scramble_inputs = 0;

  // Bench state
  longint cycle = 0;
  event engine_done;
  tgl_packet send_queue[$];
  logic [1:0] beat_valid[$];
  logic [19:0] beat_task[$];
  tgl_packet running[$];
  longint running_due[$];
  tgl_packet held[$];
  longint credit_due[$];
  tgl_packet launch_log[$];
  tgl_packet recent[$];
  longint last_activity = 0;

  // Reset tracking (edges counted from the first posedge that samples the new rst_n)
  // Reset passes the two synchronizer stages and then the port registers, so the ports are judged from the third edge after the fall
  localparam int SYNC_STAGES = 2;
  localparam int PORT_RESET_DELAY = SYNC_STAGES + 1;

  // Start as if the pin were high, so the power-up reset is counted from the first edge like every later one
  bit rst_sampled = 1'b1;
  longint reset_fall = 0;
  longint reset_rise = -1;
  bit block_active = 1'b0;
  longint ready_cycle = -1;

  // Memory test tracking
  longint bist_start = -1;
  longint bist_done_cycle = -1;
  longint bist_fail_change = -1;
  longint bist_macro_change = -1;
  int bist_fail_changes = 0;
  int bist_macro_changes = 0;
  logic bist_fail_last = 1'b0;
  logic [4:0] bist_macro_last = '0;
  logic bist_done_last = 1'b0;

  // Idle clock check, sampled by tgl_idle_clock_check at every clock-gate cell
  // Only make idle-clocks binds the checker and gives +idle_clocks. The exempt gates are the two heads of each
  // launch queue and the arbiter's issue register. Each tgl_clock_gate adds itself to idle_wrappers.
  localparam int EXEMPT_GATES = 2 * PRIORITIES + 1;
  localparam int IDLE_SETTLE = 16;
  localparam int IDLE_CYCLES = 64;

  // Cycles after its take, and after its predecessors' completions, by which a task must be launchable in a closed loop:
  // the 10-cycle wake-up limit, the enqueue path of a task without predecessors and a few cycles of queueing
  localparam int LAUNCHABLE_CYCLES = 20;
  bit idle_window = 1'b0;
  int idle_wrappers = 0;
  longint idle_samples = 0;
  longint idle_exempt_samples = 0;
  longint idle_enables = 0;
  bit idle_clocks = 1'b0;

  function automatic void fail(string text);
    $display("BENCH FAIL: cycle %0d: %s", cycle, text);
    $error("bench check failed");
  endfunction

  // Figures for sign-off, each printed once in its run
  int figure_count[string];

  function automatic void figure(string name, string value);
    $display("FIGURE %s %s", name, value);
    if (figure_count.exists(name)) figure_count[name]++;
    else figure_count[name] = 1;
  endfunction

  function automatic void check_figures();
    string expected[$];
    case (test_name)
      "workload": expected = '{"decrement_rate_pct", "activity_end_ns", "launch_rate_pct"};
      "latency": expected = '{"wake_latency_cycles"};
      "bist", "bist_bad": expected = '{"bist_cycles"};
      default: ;
    endcase
    foreach (expected[i]) if (!figure_count.exists(expected[i])) fail($sformatf("FIGURE %s not printed", expected[i]));
    foreach (figure_count[name]) if (figure_count[name] != 1) fail($sformatf("FIGURE %s printed %0d times", name, figure_count[name]));
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // Engine: every port transfer, the dispatcher and the port checks, once per cycle
  always @(posedge clk) begin
    logic [1:0] lanes;
    logic [19:0] slots;
    int due_index;
    int lane;
    tgl_packet packet;
    cycle++;
    model.cycle = cycle;

    // Track the reset pin and the block's own reset
    if (!rst_n && rst_sampled) reset_fall = cycle;
    if (rst_n && !rst_sampled) reset_rise = cycle;
    rst_sampled = rst_n;

    // Require quiet ports in reset and initialization
    if ((!rst_n && cycle >= reset_fall + PORT_RESET_DELAY) || (rst_n && reset_rise >= 0 && cycle <= reset_rise + SYNC_STAGES + INIT_CYCLES - 1)) begin
      if (enq_ready !== 1'b0 || comp_ready !== 1'b0 || stat_valid !== 1'b0 || launch_valid !== 1'b0)
        fail($sformatf("port active in reset or initialization (enq_ready %b comp_ready %b stat_valid %b launch_valid %b)",
                       enq_ready, comp_ready, stat_valid, launch_valid));
    end
    if (bist_mode && cycle >= reset_fall + PORT_RESET_DELAY && (enq_ready !== 1'b0 || comp_ready !== 1'b0 || launch_valid !== 1'b0))
      fail("port active in memory test mode");
    if (!rst_n) ready_cycle = -1;
    if (rst_n && reset_rise >= 0 && ready_cycle < 0 && enq_ready === 1'b1) ready_cycle = cycle;

    // Sample the transfers of this edge
    if (block_active) begin
      if (enq_valid && enq_ready === 1'b1 && send_queue.size() > 0) begin
        packet = send_queue.pop_front();
        model.take(packet, cycle);
        last_activity = cycle;
      end
      if (stat_valid === 1'b1 && stat_ready) begin
        model.reply(stat_data, cycle);
        last_activity = cycle;
      end
      if (launch_valid === 1'b1) begin
        packet = model.launch(launch_task, launch_wgs, launch_desc, cycle);
        last_activity = cycle;
        credit_due.push_back(cycle + random_range(credit_delay_min, credit_delay_max));
        if (packet != null) begin
          launch_log.push_back(packet);
          if (hold_all || packet.hold) begin
            held.push_back(packet);
          end else begin
            running.push_back(packet);
            running_due.push_back(cycle + random_range(exec_delay_min, exec_delay_max));
          end
        end
      end
      if (comp_valid != 2'b00 && comp_ready === 1'b1) begin
        model.completion(comp_valid, comp_task, cycle);
        void'(beat_valid.pop_front());
        void'(beat_task.pop_front());
        last_activity = cycle;
      end
    end
    if (credit_return && rst_n && reset_rise >= 0 && cycle >= reset_rise + SYNC_STAGES) model.credit_return(cycle);
    model.tick();

    // Enter reset: the dispatcher cancels its tasks with the block
    if (!rst_n && cycle == reset_fall + SYNC_STAGES) begin
      model.reset(cycle);
      running.delete();
      running_due.delete();
      held.delete();
      credit_due.delete();
      beat_valid.delete();
      beat_task.delete();
      recent.delete();
      block_active = 1'b0;
    end
    if (rst_n && reset_rise >= 0 && cycle == reset_rise + 1) block_active = 1'b1;

    // Next enqueue beat, held until taken
    if (send_queue.size() > 0 && ((enq_valid && !(enq_ready === 1'b1 && block_active)) || !chance(enq_gap_pct))) begin
      enq_valid <= 1'b1;
      enq_data <= send_queue[0].data;
    end else begin
      enq_valid <= 1'b0;
    end
    stat_ready <= chance(stat_ready_pct);

    // Start due completions, one or two per beat
    if (beat_valid.size() == 0 && !chance(comp_gap_pct)) begin
      lanes = 2'b00;
      slots = '0;
      for (int i = 0; i < running.size() && lanes != 2'b11; i++) begin
        if (running_due[i] <= cycle) begin
          lane = (lanes == 2'b00 && lane1_pct != 0 && chance(lane1_pct)) ? 1 : (lanes[0] ? 1 : 0);
          lanes[lane] = 1'b1;
          slots[10*lane +: 10] = running[i].launch_slot;
          running.delete(i);
          running_due.delete(i);
          i--;
          if (!chance(pair_pct)) break;
        end
      end
      if (lanes != 2'b00) begin
        beat_valid.push_back(lanes);
        beat_task.push_back(slots);
      end
    end
    if (beat_valid.size() > 0) begin
      comp_valid <= beat_valid[0];
      comp_task <= beat_task[0];
    end else begin
      comp_valid <= 2'b00;
      comp_task <= $urandom;
    end

    // Random inputs ahead of the first reset
    if (scramble_inputs) begin
      enq_valid <= $urandom;
      enq_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      comp_valid <= $urandom;
      comp_task <= $urandom;
      stat_ready <= $urandom;
    end

    // Return credits after the dispatcher's delay
    due_index = -1;
    foreach (credit_due[i]) if (due_index < 0 && credit_due[i] <= cycle) due_index = i;
    if (extra_returns > 0) begin
      credit_return <= 1'b1;
      extra_returns--;
    end else if (due_index >= 0 && (!credit_hold || credit_grant > 0)) begin
      credit_return <= 1'b1;
      credit_due.delete(due_index);
      if (credit_hold) credit_grant--;
    end else begin
      credit_return <= scramble_inputs ? 1'($urandom) : 1'b0;
    end

    // Memory test outputs
    if (!rst_n) begin
      bist_start = -1;
      bist_done_cycle = -1;
      bist_fail_changes = 0;
      bist_macro_changes = 0;
      bist_done_last = 1'b0;
    end else if (bist_mode && reset_rise >= 0 && cycle >= reset_rise + SYNC_STAGES) begin
      if (bist_start < 0) begin
        bist_start = cycle;
        bist_fail_last = bist_fail;
        bist_macro_last = bist_fail_macro;
      end
      if (bist_fail !== bist_fail_last) begin
        bist_fail_changes++;
        bist_fail_change = cycle;
      end
      if (bist_fail_macro !== bist_macro_last) begin
        bist_macro_changes++;
        bist_macro_change = cycle;
      end
      if (bist_fail_changes > 1 || bist_macro_changes > 1)
        fail($sformatf("bist_fail changed %0d times and bist_fail_macro %0d times in one session", bist_fail_changes, bist_macro_changes));
      if (bist_done === 1'b1 && !bist_done_last) begin
        bist_done_cycle = cycle;
        if (bist_fail_changes > 0 && cycle - bist_fail_change < 8)
          fail($sformatf("bist_fail changed %0d cycles before bist_done rose", cycle - bist_fail_change));
        if (bist_macro_changes > 0 && cycle - bist_macro_change < 8)
          fail($sformatf("bist_fail_macro changed %0d cycles before bist_done rose", cycle - bist_macro_change));
      end
      if (bist_done_last && bist_done !== 1'b1) fail("bist_done fell before reset");
      bist_fail_last = bist_fail;
      bist_macro_last = bist_fail_macro;
      bist_done_last = bist_done;
    end

    // Watchdog
    if (cycle > cycle_limit) fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
    if ((send_queue.size() > 0 || model.pending.size() > 0 || beat_valid.size() > 0) && block_active && !bist_mode
        && cycle - last_activity > 4000)
      fail("watchdog: no transfer for 4000 cycles with work outstanding");

    -> engine_done;
  end

  // Steps of the runs
  task automatic step(int count = 1);
    repeat (count) @(engine_done);
  endtask

  task automatic apply_reset(int length, bit random_phase = 1);
    if (random_phase) #(period_ns * ($urandom % 100) / 100.0);
    rst_n = 1'b0;
    step(length);
    if (random_phase) #(period_ns * ($urandom % 100) / 100.0);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited = 0;
    while (ready_cycle < 0) begin
      step();
      waited++;
      if (waited > limit) begin
        fail("block not ready after reset");
        return;
      end
    end
    $display("[%0d] ready %0d cycles after rst_n rose", cycle, ready_cycle - reset_rise);
  endtask

  task automatic start_block();
    bist_mode = 1'b0;
    scan_in = $urandom;
    rst_n = 1'b0;
    step(6);
    rst_n = 1'b1;
    wait_ready();
  endtask

  function automatic tgl_packet enqueue(int names[$], int level = -1, int workgroups = -1, int count = -1);
    tgl_packet p = new();
    p.build_enqueue(count < 0 ? names.size() : count, names, level < 0 ? random_range(0, 3) : level,
                    workgroups < 0 ? random_range(0, 1023) : workgroups);
    send_queue.push_back(p);
    return p;
  endfunction

  function automatic tgl_packet enqueue_plain(int level = -1);
    int none[$];
    return enqueue(none, level);
  endfunction

  function automatic tgl_packet register_write(logic [7:0] address, logic [31:0] value);
    tgl_packet p = new();
    p.build_register(OP_WRITE, address, value);
    send_queue.push_back(p);
    return p;
  endfunction

  function automatic tgl_packet register_read(logic [7:0] address);
    tgl_packet p = new();
    p.build_register(OP_READ, address, $urandom);
    send_queue.push_back(p);
    return p;
  endfunction

  task automatic wait_replies(int limit = 20000);
    int waited = 0;
    while (send_queue.size() > 0 || model.pending.size() > 0) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d packets unsent and %0d unanswered after %0d cycles", send_queue.size(), model.pending.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_launched(tgl_packet p, int limit = 5000);
    int waited = 0;
    while (!p.launched) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("packet %0d (slot %0d) not launched after %0d cycles", p.seq, p.slot, limit));
        return;
      end
    end
  endtask

  // Read a register and return the reply value once the model has checked it
  task automatic read_value(logic [7:0] address, output logic [31:0] value);
    tgl_packet p = register_read(address);
    wait_replies();
    value = p.reply_data[63:32];
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    read_value(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic set_launch_enable(bit enable);
    void'(register_write(REG_CONTROL, {31'($urandom), enable}));
    wait_replies();
  endtask

  // Complete a held task on the next beat
  task automatic complete(tgl_packet a, tgl_packet b = null);
    logic [1:0] lanes = 2'b01;
    logic [19:0] slots;
    slots[9:0] = a.launch_slot;
    slots[19:10] = $urandom;
    if (b != null) begin
      lanes = 2'b11;
      slots[19:10] = b.launch_slot;
    end
    foreach (held[i]) if (held[i] == a || held[i] == b) begin
      held.delete(i);
      break;
    end
    foreach (held[i]) if (held[i] == a || held[i] == b) begin
      held.delete(i);
      break;
    end
    beat_valid.push_back(lanes);
    beat_task.push_back(slots);
  endtask

  task automatic release_held();
    foreach (held[i]) begin
      running.push_back(held[i]);
      running_due.push_back(cycle + random_range(1, 20));
    end
    held.delete();
  endtask

  // Let every task run to completion, then check the idle register values exactly
  task automatic drain(int limit = 30000);
    int waited = 0;
    hold_all = 0;
    credit_hold = 0;
    exec_delay_min = 2;
    exec_delay_max = 12;
    release_held();
    foreach (model.by_key[k]) model.by_key[k].hold = 0;
    if (!model.launch_enable) set_launch_enable(1);
    $display("[%0d] draining", cycle);
    while (send_queue.size() > 0 || model.pending.size() > 0 || model.launches != model.enqueues
           || model.accepted_completions != model.launches || running.size() > 0 || beat_valid.size() > 0
           || held.size() > 0) begin
      step();
      waited++;
      if (held.size() > 0) release_held();
      if (waited % 2000 == 0)
        $display("[%0d] draining: %0d enqueued, %0d launched, %0d completed, %0d unanswered, %0d running, %0d beats",
                 cycle, model.enqueues, model.launches, model.accepted_completions, model.pending.size(), running.size(), beat_valid.size());
      if (waited > limit) begin
        model.check_drained();
        fail($sformatf("drain incomplete: %0d enqueued, %0d launched, %0d completed",
                       model.enqueues, model.launches, model.accepted_completions));
        return;
      end
    end
    step(400);
    model.settle();
    model.check_drained();
    expect_register(REG_FREE_SLOTS, SLOTS, "FREE_SLOTS after drain");
    expect_register(REG_FREE_POOL, 1024, "FREE_POOL after drain");
    expect_register(REG_CREDITS, model.credits, "CREDITS after drain");
    for (int a = 0; a <= REG_ENQUEUES; a++) void'(register_read(a));
    wait_replies();
    $display("[%0d] drained: %0d tasks launched, %0d completions taken, %0d dropped", cycle, model.launches,
             model.accepted_completions, model.completion_errors);
  endtask

  // Hold the ports idle and expect every clock gate off but the exempt ones
  // The settling cycles cover the free list's prefetch, which fills a few cycles after initialization.
  task automatic check_idle_clocks(string where);
    if (send_queue.size() > 0 || model.pending.size() > 0 || running.size() > 0 || held.size() > 0
        || beat_valid.size() > 0 || credit_due.size() > 0 || model.launches != model.accepted_completions) begin
      fail($sformatf("idle clock check %s: traffic outstanding", where));
      return;
    end
    $display("[%0d] idle clocks %s: %0d cycles after %0d settling cycles", cycle, where, IDLE_CYCLES, IDLE_SETTLE);
    idle_samples = 0;
    idle_exempt_samples = 0;
    idle_enables = 0;
    for (int i = 0; i < IDLE_SETTLE + IDLE_CYCLES; i++) begin
      idle_window = i >= IDLE_SETTLE;
      step();
      if (enq_valid || comp_valid != 2'b00 || credit_return || stat_valid !== 1'b0 || launch_valid !== 1'b0
          || enq_ready !== 1'b1 || comp_ready !== 1'b1)
        fail($sformatf("idle clock check %s: port not idle", where));
    end
    idle_window = 1'b0;
    step();

    // Expect one sampled cell per clock-gate wrapper
    if (idle_samples == 0 || idle_wrappers == 0)
      fail($sformatf("idle clock check %s: %0d cells sampled in %0d wrappers, so the checker is not bound", where,
                     idle_samples / IDLE_CYCLES, idle_wrappers));
    else if (idle_samples != longint'(idle_wrappers) * IDLE_CYCLES || idle_exempt_samples != longint'(EXEMPT_GATES) * IDLE_CYCLES)
      fail($sformatf("idle clock check %s: %0d gates sampled with %0d exempt, expected %0d with %0d exempt", where,
                     idle_samples / IDLE_CYCLES, idle_exempt_samples / IDLE_CYCLES, idle_wrappers, EXEMPT_GATES));
    else if (idle_enables != 0)
      fail($sformatf("idle clock check %s: %0d gate-cycles enabled", where, idle_enables));
    else
      $display("[%0d] idle clocks %s: %0d gates off, %0d exempt", cycle, where,
               (idle_samples - idle_exempt_samples) / IDLE_CYCLES, idle_exempt_samples / IDLE_CYCLES);
  endtask

  // Let every task run to completion without the drain's register sweep
  task automatic finish_tasks(int limit = 20000);
    int waited = 0;
    hold_all = 0;
    release_held();
    while (send_queue.size() > 0 || model.pending.size() > 0 || model.launches != model.enqueues
           || model.accepted_completions != model.launches || running.size() > 0 || beat_valid.size() > 0
           || held.size() > 0) begin
      step();
      waited++;
      if (held.size() > 0) release_held();
      if (waited > limit) begin
        fail($sformatf("tasks not finished after %0d cycles: %0d enqueued, %0d launched, %0d completed", limit,
                       model.enqueues, model.launches, model.accepted_completions));
        return;
      end
    end
    step(60);
    model.settle();
  endtask

  // Random traffic with dependencies on recently answered tasks
  task automatic random_traffic(int cycles, int rate_pct, int live_limit);
    for (int c = 0; c < cycles; c++) begin
      step();
      while (recent.size() > 0 && recent[0].replied && (recent[0].completed || recent[0].status != ST_OK)) void'(recent.pop_front());
      if (send_queue.size() >= 4 || !chance(rate_pct)) continue;
      case (random_range(0, 99)) inside
        [0:84]: begin
          int names[$];
          int count;
          if (model.enqueues - model.accepted_completions > live_limit) continue;
          case (random_range(0, 9))
            0, 1, 2, 3: count = 0;
            4, 5: count = 1;
            6: count = 2;
            7: count = random_range(3, 4);
            default: count = random_range(5, 8);
          endcase
          for (int n = 0; n < count; n++) begin
            int pick = random_range(0, 99);
            if (pick < 70 && recent.size() > 0) begin
              tgl_packet q = recent[random_range(0, recent.size() - 1)];
              names.push_back(q.replied ? q.slot : random_range(0, SLOTS - 1));
            end else if (pick < 85 || names.size() == 0) begin
              names.push_back(random_range(0, SLOTS - 1));
            end else begin
              names.push_back(names[random_range(0, names.size() - 1)]);
            end
          end
          recent.push_back(enqueue(names));
          if (recent.size() > 64) void'(recent.pop_front());
        end
        [85:92]: void'(register_read(chance(90) ? random_range(0, 9) : random_range(10, 255)));
        [93:96]: begin
          case (random_range(0, 4))
            0: void'(register_write(REG_AGE_LIMIT, chance(30) ? 0 : $urandom));
            1: void'(register_write(REG_COMPLETION_ERRORS, $urandom));
            2: void'(register_write(REG_PACKET_ERRORS, $urandom));
            3: void'(register_write(REG_CONTROL, {31'($urandom), 1'b1}));
            default: void'(register_write(chance(50) ? REG_ID : random_range(10, 255), $urandom));
          endcase
        end
        default: begin
          tgl_packet p = new();
          int none[$];
          if (chance(50)) p.build_raw(chance(50) ? 4'd0 : 4'(random_range(4, 15)));
          else p.build_enqueue(random_range(9, 15), none, random_range(0, 3), random_range(0, 1023));
          send_queue.push_back(p);
        end
      endcase
    end
  endtask

  // Backlog launch rate, decrement rate, and activity for power
  task automatic run_workload();
    tgl_packet preload[$];
    tgl_packet root;
    tgl_packet successors[$];
    int bank_count[4];
    longint first_launch;
    longint target_launch;
    int base;
    int target;
    longint first;
    longint last;
    int repeats;
    real rates[4];
    real every_named_rate;
    real lowest[$];
    string misses[$];
    start_block();
    credit_delay_min = 4;
    credit_delay_max = 4;
    exec_delay_min = 30;
    exec_delay_max = 150;

    // Preload ready tasks with launches off, then stream more at full rate while launching
    $display("[%0d] workload: launch rate", cycle);
    set_launch_enable(0);
    for (int i = 0; i < 96; i++) preload.push_back(enqueue_plain(i % 4));
    wait_replies();
    step(40);
    base = model.launches;
    void'(register_write(REG_CONTROL, 1));
    for (int i = 0; i < 400; i++) begin
      if (i % 8 == 7 && launch_log.size() > 0) begin
        int names[$];
        names.push_back(launch_log[launch_log.size() - 1].launch_slot);
        void'(enqueue(names));
      end else begin
        void'(enqueue_plain(i % 4));
      end
    end
    target = 96 + 350;
    first_launch = -1;
    target_launch = -1;
    for (int waited = 0; waited < 5000 && target_launch < 0; waited++) begin
      step();
      if (first_launch < 0 && model.launches > base) first_launch = model.launch_cycles[base];
      if (model.launches >= base + target) target_launch = model.launch_cycles[base + target - 1];
    end
    if (target_launch < 0) fail("workload launches did not reach the target");
    else begin
      $display("[%0d] %0d launches from a backlog in %0d cycles", cycle, target, target_launch - first_launch + 1);
      if (target_launch - first_launch + 1 > target)
        fail($sformatf("%0d launches from a backlog took %0d cycles, below one per cycle", target, target_launch - first_launch + 1));
    end
    wait_replies();
    drain();

    // One root with many successors, timed by the launch stream of its successors
    $display("[%0d] workload: decrement rate", cycle);
    root = enqueue_plain(0);
    root.hold = 1;
    wait_launched(root);
    for (int i = 0; i < 64; i++) begin
      int names[$];
      names.push_back(root.slot);
      successors.push_back(enqueue(names, 1));
    end
    wait_replies();
    step(60);
    foreach (successors[i]) bank_count[successors[i].slot % 4]++;
    $display("[%0d] successors per counter bank: %0d %0d %0d %0d", cycle, bank_count[0], bank_count[1], bank_count[2], bank_count[3]);
    complete(root);
    foreach (successors[i]) wait_launched(successors[i]);
    first = successors[0].launch_cycle;
    last = first;
    repeats = 0;
    foreach (successors[i]) begin
      if (successors[i].launch_cycle < first) first = successors[i].launch_cycle;
      if (successors[i].launch_cycle > last) last = successors[i].launch_cycle;
    end
    for (int i = 1; i < launch_log.size(); i++)
      if (launch_log[i].launch_cycle >= first && launch_log[i].slot % 4 == launch_log[i - 1].slot % 4) repeats++;
    $display("[%0d] 64 successors launched from cycle %0d to %0d after completion in cycle %0d, %0d same-bank neighbours",
             cycle, first, last, root.completion_cycle, repeats);
    // Decrements per lane per cycle: one lane walks the list, and every decrement that zeroes a count leaves as one launch
    figure("decrement_rate_pct", $sformatf("%0.1f", 100.0 * (successors.size() - 1) / real'(last - first)));

    // Mixed traffic for activity
    $display("[%0d] workload: mixed traffic", cycle);
    exec_delay_min = 10;
    exec_delay_max = 300;
    credit_delay_min = 1;
    credit_delay_max = 8;
    random_traffic(3000, 90, 700);
    drain();

    // Mark the end of the activity that sign-off takes for power
    figure("activity_end_ns", $sformatf("%0d", longint'($realtime)));
    cycle_limit = 120000;
    closed_loop(2500, 4000, 0, 1, rates[0], misses);
    completion_retirement(600);

    // Closed loops with predecessors, judged with the plain loop after the figure
    chain_loop(64, 15, rates[1], misses);
    closed_loop(2000, 6000, 4, 1, rates[2], misses);
    closed_loop(2000, 6000, 2, 1, rates[3], misses);

    // Measure a loop in which every enqueue names a running task
    // One launch per cycle is not required here, so the loop is reported but neither judged nor in the figure.
    closed_loop(2000, 6000, 1, 0, every_named_rate, misses);
    lowest = rates.min();
    figure("launch_rate_pct", $sformatf("%0.1f", lowest[0]));
    foreach (misses[i]) fail(misses[i]);
  endtask

  // Closed loop: an enqueue offered in every cycle, each task completed 1 to 8 cycles after its launch
  // The rate is taken after the warm-up, once a design that retires completions too slowly has filled its table.
  // With named_every set, every such enqueue names the most recently launched task whose completion has not
  // been offered yet, and names none when no task is in that state. Without judged, the loop is only reported.
  task automatic closed_loop(int warm_cycles, int window_cycles, int named_every, bit judged, output real rate,
                             ref string misses[$]);
    int base = 0;
    int launched;
    int no_slot = 0;
    int enqueues = 0;
    int ready_low = 0;
    int gaps = 0;
    int held_back = 0;
    int last_launches;
    longint start = 0;
    tgl_packet stream[$];
    tgl_packet live[$];
    string kind = named_every == 1 ? "closed loop, every enqueue naming a running task"
                : named_every > 1 ? $sformatf("closed loop, one enqueue in %0d naming a running task", named_every)
                : "closed loop";
    $display("[%0d] workload: %s, %0d cycles of warm-up and %0d measured", cycle, kind, warm_cycles, window_cycles);
    hold_all = 0;
    credit_delay_min = 0;
    credit_delay_max = 0;
    exec_delay_min = 0;
    exec_delay_max = 7;
    pair_pct = 100;
    lane1_pct = 50;
    for (int c = 0; c < warm_cycles + window_cycles; c++) begin
      if (c == warm_cycles) begin
        base = model.launches;
        start = cycle;
        stream.delete();
      end
      while (send_queue.size() < 2) begin
        tgl_packet packet;
        if (named_every > 0 && enqueues % named_every == named_every - 1) begin
          int names[$];
          if (running.size() > 0) names.push_back(running[running.size() - 1].launch_slot);
          packet = enqueue(names);
        end else begin
          packet = enqueue_plain();
        end
        stream.push_back(packet);
        live.push_back(packet);
        enqueues++;
      end
      last_launches = model.launches;
      step();
      if (c >= warm_cycles && enq_ready !== 1'b1) ready_low++;

      // Judge a cycle without a launch
      // With predecessors, a cycle can pass in which no taken task is ready yet. Such a gap is the workload's, unless
      // some task had been taken, and its predecessors' completions taken, at least LAUNCHABLE_CYCLES before it.
      if (c >= warm_cycles && model.launches == last_launches) begin
        tgl_packet overdue = null;
        foreach (live[i]) begin
          tgl_packet task_packet = live[i];
          bit due = task_packet.taken && !task_packet.launched && task_packet.status == ST_OK
                    && task_packet.take_cycle <= cycle - LAUNCHABLE_CYCLES;
          foreach (task_packet.waits_on[j])
            if (!task_packet.waits_on[j].completed || task_packet.waits_on[j].completion_cycle > cycle - LAUNCHABLE_CYCLES)
              due = 0;
          if (due && overdue == null) overdue = task_packet;
        end
        if (overdue == null) gaps++;
        else held_back++;
        if (overdue != null && held_back == 1)
          $display("[%0d] %s: no launch while task %0d (slot %0d), taken in cycle %0d, was launchable", cycle, kind,
                   overdue.seq, overdue.slot, overdue.take_cycle);
      end
      while (live.size() > 0 && (live[0].launched || (live[0].replied && live[0].status != ST_OK))) void'(live.pop_front());
      if (c % 2000 == 1999)
        $display("[%0d] closed loop: %0d launched, %0d completed, %0d tasks live", cycle, model.launches,
                 model.accepted_completions, model.launches - model.accepted_completions);
    end
    launched = model.launches - base;
    wait_replies();
    foreach (stream[i]) if (stream[i].status == ST_NO_SLOT) no_slot++;
    rate = 100.0 * launched / real'(window_cycles);
    $display("[%0d] %s: %0d launches in %0d cycles from cycle %0d, %0d enqueues answered NO_SLOT, enq_ready low in %0d cycles",
             cycle, kind, launched, window_cycles, start + 1, no_slot, ready_low);
    $display("[%0d] %s: launch rate %0.1f%%", cycle, kind, rate);
    if (!judged) begin
      $display("[%0d] %s: %0d cycles without a launch and without a launchable task, %0d with one, not judged", cycle,
               kind, gaps, held_back);
    end else if (named_every == 0) begin
      if (launched < window_cycles)
        misses.push_back($sformatf("%s launched %0d tasks in %0d cycles, below one per cycle", kind, launched, window_cycles));
    end else begin
      // Tasks with predecessors can leave cycles with nothing ready, so one per cycle here means that the port took
      // an enqueue in every cycle and that every cycle without a launch had no launchable task
      $display("[%0d] %s: %0d cycles without a launch and without a launchable task, %0d with one", cycle, kind, gaps,
               held_back);
      if (ready_low != 0 || no_slot != 0 || held_back != 0 || launched + gaps < window_cycles)
        misses.push_back($sformatf("%s launched %0d tasks in %0d cycles, with enq_ready low in %0d cycles and %0d cycles without a launch while a task was launchable",
                                   kind, launched, window_cycles, ready_low, held_back));
    end
    pair_pct = 50;
    lane1_pct = 0;
    drain();
  endtask

  // Chains enqueued with launches off, then launched with each credit returned at once
  // Every chain's last tasks become ready well after the others, so the rate is taken over all launches but one
  // per chain, which must leave in consecutive cycles.
  task automatic chain_loop(int chains, int length, output real rate, ref string misses[$]);
    tgl_packet tasks[$];
    tgl_packet previous[$];
    longint launches[$];
    int measured = chains * (length - 1);
    $display("[%0d] workload: %0d chains of %0d tasks, launched in a closed loop", cycle, chains, length);
    hold_all = 0;
    set_launch_enable(0);

    // Enqueue one position of every chain at a time, each task naming the one before it
    for (int position = 0; position < length; position++) begin
      for (int c = 0; c < chains; c++) begin
        int names[$];
        if (position > 0) names.push_back(previous[c].slot);
        if (position == 0) previous.push_back(enqueue(names));
        else previous[c] = enqueue(names);
        tasks.push_back(previous[c]);
      end
      wait_replies();
    end
    foreach (tasks[i])
      if (tasks[i].status != ST_OK) begin
        fail($sformatf("chain task %0d answered status %0d", i, tasks[i].status));
        return;
      end
    $display("[%0d] %0d chained tasks enqueued", cycle, tasks.size());

    // Launch with the dispatcher of the closed loop
    credit_delay_min = 0;
    credit_delay_max = 0;
    exec_delay_min = 0;
    exec_delay_max = 7;
    pair_pct = 100;
    lane1_pct = 50;
    void'(register_write(REG_CONTROL, 1));
    foreach (tasks[i]) wait_launched(tasks[i], 20000);
    foreach (tasks[i]) launches.push_back(tasks[i].launch_cycle);
    launches.sort();
    rate = 100.0 * measured / real'(launches[measured - 1] - launches[0] + 1);
    $display("[%0d] chains: %0d launches in %0d cycles from cycle %0d (%0.1f%%), the first %0d in %0d cycles", cycle,
             tasks.size(), launches[tasks.size() - 1] - launches[0] + 1, launches[0],
             100.0 * tasks.size() / real'(launches[tasks.size() - 1] - launches[0] + 1), measured,
             launches[measured - 1] - launches[0] + 1);
    $display("[%0d] chains: launch rate %0.1f%%", cycle, rate);
    if (launches[measured - 1] - launches[0] + 1 > measured)
      misses.push_back($sformatf("chains: the first %0d launches took %0d cycles, below one per cycle", measured,
                                 launches[measured - 1] - launches[0] + 1));
    pair_pct = 50;
    lane1_pct = 0;
    drain();
  endtask

  // Completions of tasks without successors, offered two per cycle, must be taken at one per cycle at least
  task automatic completion_retirement(int count);
    tgl_packet tasks[$];
    longint first;
    longint last;
    $display("[%0d] workload: %0d completions offered two per cycle", cycle, count);
    hold_all = 1;
    credit_delay_min = 0;
    credit_delay_max = 0;
    for (int i = 0; i < count; i++) tasks.push_back(enqueue_plain());
    wait_replies();
    foreach (tasks[i]) wait_launched(tasks[i]);
    step(40);
    for (int i = 0; i + 1 < count; i += 2) complete(tasks[i], tasks[i + 1]);
    for (int waited = 0; waited < 20 * count && beat_valid.size() > 0; waited++) step();
    first = tasks[0].completion_cycle;
    last = first;
    foreach (tasks[i]) begin
      if (!tasks[i].completed) begin
        fail($sformatf("completion of slot %0d not taken", tasks[i].launch_slot));
        return;
      end
      if (tasks[i].completion_cycle < first) first = tasks[i].completion_cycle;
      if (tasks[i].completion_cycle > last) last = tasks[i].completion_cycle;
    end
    $display("[%0d] %0d completions taken in %0d cycles, %0.2f per cycle", cycle, count, last - first + 1,
             real'(count) / real'(last - first + 1));
    if (last - first + 1 > count)
      fail($sformatf("%0d completions taken in %0d cycles, below one per cycle", count, last - first + 1));
    drain();
  endtask

  // A backlog held in the ready bitmap with launches off, then launched with each credit returned at once
  task automatic bitmap_backlog(int count, bit mixed);
    tgl_packet tasks[$];
    longint first;
    longint last;
    $display("[%0d] backpressure: %0d ready tasks of %s launched from the ready bitmap", cycle, count,
             mixed ? "mixed priorities" : "one priority");
    hold_all = 1;
    credit_delay_min = 0;
    credit_delay_max = 0;
    set_launch_enable(0);
    for (int i = 0; i < count; i++) tasks.push_back(enqueue_plain(mixed ? -1 : 1));
    wait_replies();
    step(40);
    void'(register_write(REG_CONTROL, 1));
    foreach (tasks[i]) wait_launched(tasks[i]);
    first = tasks[0].launch_cycle;
    last = first;
    foreach (tasks[i]) begin
      if (tasks[i].launch_cycle < first) first = tasks[i].launch_cycle;
      if (tasks[i].launch_cycle > last) last = tasks[i].launch_cycle;
    end
    $display("[%0d] %0d launches in %0d cycles", cycle, count, last - first + 1);
    if (last - first + 1 > count) fail($sformatf("%0d ready tasks took %0d cycles to launch", count, last - first + 1));
    finish_tasks();
  endtask

  // Ready tasks parked in the ready bitmap while two walks decrement their counter bank in every cycle
  task automatic bitmap_behind_walks();
    tgl_packet filled[$];
    tgl_packet heads[2];
    tgl_packet blocker;
    tgl_packet successors[$];
    tgl_packet ready[$];
    tgl_packet freed[$];
    int names[$];
    int bank;
    int wrong_bank = 0;
    longint first;
    longint last;
    longint previous;
    longint gap = 0;
    $display("[%0d] backpressure: ready tasks behind walks in their counter bank", cycle);
    hold_all = 1;
    credit_delay_min = 0;
    credit_delay_max = 0;

    // Fill the table with launched tasks, then free one counter bank
    for (int i = 0; i < SLOTS; i++) filled.push_back(enqueue_plain(3));
    wait_replies();
    foreach (filled[i]) wait_launched(filled[i], 20000);
    bank = random_range(0, BANKS - 1);
    blocker = null;
    foreach (filled[i]) begin
      if (filled[i].slot % BANKS == bank) freed.push_back(filled[i]);
      else if (blocker == null) blocker = filled[i];
    end
    for (int i = 0; i + 1 < freed.size(); i += 2) complete(freed[i], freed[i + 1]);
    for (int waited = 0; waited < 5000 && beat_valid.size() > 0; waited++) step();
    step(100);
    model.settle();
    expect_register(REG_FREE_SLOTS, SLOTS / BANKS, "FREE_SLOTS with one counter bank free");

    // Two launched tasks in that bank with 90 successors each, all also waiting on a task that stays launched
    heads[0] = enqueue_plain(1);
    heads[1] = enqueue_plain(1);
    foreach (heads[h]) wait_launched(heads[h]);
    for (int i = 0; i < 90; i++)
      foreach (heads[h]) begin
        names.delete();
        names.push_back(heads[h].slot);
        names.push_back(blocker.slot);
        successors.push_back(enqueue(names, 2));
      end
    wait_replies();
    step(40);

    // Ready tasks of priority 0 with launches off: queue 0 fills and the rest wait in the bitmap
    set_launch_enable(0);
    for (int i = 0; i < 40; i++) begin
      ready.push_back(enqueue_plain(0));
      step(6);
    end
    wait_replies();
    step(20);
    foreach (heads[h]) if (heads[h].slot % BANKS != bank) wrong_bank++;
    foreach (successors[i]) if (successors[i].slot % BANKS != bank) wrong_bank++;
    foreach (ready[i]) if (ready[i].slot % BANKS != bank) wrong_bank++;
    if (wrong_bank != 0) fail($sformatf("%0d new tasks outside counter bank %0d, the only one with free slots", wrong_bank, bank));

    // Complete both heads, then turn launches on 12 cycles later
    complete(heads[0], heads[1]);
    for (int waited = 0; waited < 200 && !heads[0].completed; waited++) step();
    while (cycle < heads[0].completion_cycle + 12) step();
    void'(register_write(REG_CONTROL, 1));
    foreach (ready[i]) wait_launched(ready[i], 2000);
    first = ready[0].launch_cycle;
    last = first;
    foreach (ready[i]) begin
      if (ready[i].launch_cycle < first) first = ready[i].launch_cycle;
      if (ready[i].launch_cycle > last) last = ready[i].launch_cycle;
    end
    previous = first;
    foreach (launch_log[i])
      if (launch_log[i].launch_cycle > first && launch_log[i].launch_cycle <= last) begin
        if (launch_log[i].launch_cycle - previous - 1 > gap) gap = launch_log[i].launch_cycle - previous - 1;
        previous = launch_log[i].launch_cycle;
      end
    $display("[%0d] 40 ready tasks of counter bank %0d launched in %0d cycles, longest pause %0d cycles, walks from cycle %0d",
             cycle, bank, last - first + 1, gap, heads[0].completion_cycle);
    if (last - first + 1 > 40)
      fail($sformatf("40 ready tasks took %0d cycles to launch while walks kept their counter bank busy, pause of %0d cycles",
                     last - first + 1, gap));

    // Release the successors
    complete(blocker);
    foreach (successors[i]) wait_launched(successors[i], 5000);
    drain();
  endtask

  // Wait until no completion is due or waiting at the port, then let the walks end
  // A case that times a wake-up needs idle lanes, and the retirement of earlier released tasks can hold them.
  task automatic wait_walks_done(int limit = 5000);
    for (int waited = 0; waited < limit && (running.size() > 0 || beat_valid.size() > 0); waited++) step();
    step(20);
  endtask

  // Enqueue held tasks until the next slot comes from the given bank, which the allocator's rotation makes the one after the last
  task automatic align_allocation(int bank);
    tgl_packet filler;
    for (int i = 0; i < 2 * BANKS; i++) begin
      filler = enqueue_plain(3);
      wait_replies();
      if (filler.slot % BANKS == (bank + BANKS - 1) % BANKS) return;
    end
    fail($sformatf("allocation not brought to bank %0d", bank));
  endtask

  // Lists of the last pair of completions in walk order
  tgl_packet pair_walk[2][$];

  // Complete two roots in one cycle, each with a list of one priority, and time each list's first launch in walk order
  task automatic paired_lists(int lengths[2], int level, int start_bank, bit interleave, output int latency[2], output string layout);
    tgl_packet roots[2];
    int names[$];
    int added[2] = '{0, 0};
    int r;
    for (int i = 0; i < 2; i++) begin
      roots[i] = enqueue_plain(0);
      wait_launched(roots[i]);
    end
    if (start_bank >= 0) align_allocation(start_bank);

    // Append one successor at a time, so that each list keeps the order of its enqueues
    while (added[0] < lengths[0] || added[1] < lengths[1]) begin
      r = (added[0] < lengths[0] && (added[1] >= lengths[1] || !interleave || chance(50))) ? 0 : 1;
      names.delete();
      names.push_back(roots[r].slot);
      void'(enqueue(names, level));
      added[r]++;
      wait_replies();
      step(4);
    end
    step(40);
    wait_walks_done();
    complete(roots[0], roots[1]);
    for (int i = 0; i < 2; i++) begin
      model.walk_order(roots[i], pair_walk[i]);
      if (pair_walk[i].size() != lengths[i]) fail($sformatf("model holds %0d successors of slot %0d, %0d were enqueued",
                                                            pair_walk[i].size(), roots[i].slot, lengths[i]));
      for (int s = 0; s < pair_walk[i].size(); s++) wait_launched(pair_walk[i][s], 200);
    end
    if (roots[0].completion_cycle != roots[1].completion_cycle)
      fail($sformatf("paired completions taken in cycles %0d and %0d, expected one cycle", roots[0].completion_cycle,
                     roots[1].completion_cycle));

    // Give each successor as slot, counter bank and launch cycle
    layout = "";
    for (int i = 0; i < 2; i++) begin
      latency[i] = pair_walk[i].size() > 0 ? pair_walk[i][0].launch_cycle - roots[i].completion_cycle : 0;
      layout = {layout, $sformatf("%s slot %0d:", i == 0 ? "" : ",", roots[i].slot)};
      for (int s = 0; s < pair_walk[i].size(); s++)
        layout = {layout, $sformatf(" %0d/%0d@%0d", pair_walk[i][s].slot, pair_walk[i][s].slot % BANKS,
                                    pair_walk[i][s].launch_cycle - roots[i].completion_cycle)};
    end
    release_held();
    step(100);
  endtask

  // Fill every free slot with a held task
  // A slot freed afterwards is then the only one that an enqueue can take, so a case can place a task in it.
  task automatic fill_table();
    tgl_packet filled[$];
    int count;
    hold_all = 1;
    model.settle();
    count = model.free_slots_low();
    $display("[%0d] filling the %0d free slots with held tasks", cycle, count);
    for (int i = 0; i < count; i++) filled.push_back(enqueue_plain(3));
    wait_replies();
    foreach (filled[i]) wait_launched(filled[i], 20000);
    model.settle();
    if (model.free_slots_low() != 0) fail($sformatf("%0d slots still free after filling the table", model.free_slots_low()));
  endtask

  // Complete the held tasks on the given slots and wait until the slots are free
  task automatic clear_slots(int slots[$]);
    tgl_packet tasks[$];
    foreach (slots[i]) begin
      if (model.launched_on[slots[i]] == null) begin
        fail($sformatf("slot %0d holds no launched task to clear", slots[i]));
        return;
      end
      tasks.push_back(model.launched_on[slots[i]]);
    end
    for (int i = 0; i < tasks.size(); i += 2) complete(tasks[i], i + 1 < tasks.size() ? tasks[i + 1] : null);
    foreach (tasks[i]) for (int waited = 0; waited < 200 && !tasks[i].completed; waited++) step();
    wait_walks_done();
    model.settle();
  endtask

  // Complete a pair of heads and a third head one cycle later, each with one successor of one priority
  // The table must be full, so that each successor takes a slot of targets. With exact set, the slots are
  // freed one at a time and successor i takes targets[i].
  task automatic wake_trio(int heads[3], int targets[3], int level, bit exact, output int latency[3], output string layout);
    tgl_packet roots[3];
    tgl_packet successors[3];
    tgl_packet refill[$];
    int names[$];
    int slots[$];
    foreach (heads[i]) begin
      roots[i] = model.launched_on[heads[i]];
      if (roots[i] == null) begin
        fail($sformatf("head slot %0d holds no launched task", heads[i]));
        return;
      end
    end

    // Place the successors
    if (!exact) begin
      foreach (targets[i]) slots.push_back(targets[i]);
      clear_slots(slots);
    end
    foreach (targets[i]) begin
      if (exact) begin
        slots.delete();
        slots.push_back(targets[i]);
        clear_slots(slots);
      end
      names.delete();
      names.push_back(heads[i]);
      successors[i] = enqueue(names, level);
      wait_replies();
    end
    foreach (successors[i]) begin
      bit placed = 0;
      foreach (targets[t]) if (successors[i].slot == targets[t] && (!exact || t == i)) placed = 1;
      if (successors[i].status != ST_OK || !placed)
        fail($sformatf("successor of slot %0d answered status %0d in slot %0d, outside the freed slots", heads[i],
                       successors[i].status, successors[i].slot));
    end
    step(40);
    if (model.credits != CREDITS) $display("[%0d] note: %0d credits held before the completions", cycle, model.credits);

    // Take the pair, then the third head in the next cycle
    complete(roots[0], roots[1]);
    complete(roots[2]);
    foreach (successors[i]) wait_launched(successors[i], 200);
    if (roots[1].completion_cycle != roots[0].completion_cycle || roots[2].completion_cycle != roots[0].completion_cycle + 1)
      $display("[%0d] note: completions taken in cycles %0d, %0d and %0d", cycle, roots[0].completion_cycle,
               roots[1].completion_cycle, roots[2].completion_cycle);
    layout = "";
    foreach (roots[i]) begin
      latency[i] = successors[i].launch_cycle - roots[i].completion_cycle;
      if (i > 0) layout = {layout, ", "};
      layout = {layout, $sformatf("%0d@%0d -> %0d/%0d@%0d", heads[i],
                                  roots[i].completion_cycle - roots[0].completion_cycle, successors[i].slot,
                                  successors[i].slot % BANKS, successors[i].launch_cycle - roots[0].completion_cycle)};
    end

    // Refill the heads' slots
    wait_walks_done();
    model.settle();
    foreach (roots[i]) refill.push_back(enqueue_plain(3));
    wait_replies();
    foreach (refill[i]) wait_launched(refill[i], 200);
  endtask

  // Whether a burst of completions stays inside the stated limit
  // At most n + 1 completions in any n consecutive cycles
  function automatic bit burst_inside(longint takes[$], int sizes[$]);
    int per_cycle[];
    int span = int'(takes[takes.size() - 1] - takes[0]) + 1;
    per_cycle = new[span];
    foreach (per_cycle[i]) per_cycle[i] = 0;
    foreach (takes[i]) per_cycle[takes[i] - takes[0]] += sizes[i];
    for (int first = 0; first < span; first++) begin
      int sum = 0;
      for (int n = 1; first + n <= span; n++) begin
        sum += per_cycle[first + n - 1];
        if (sum > n + 1) return 0;
      end
    end
    return 1;
  endfunction

  // Plan a burst of completions as beats of one or two, each at a cycle offset
  function automatic void plan_burst(int total, ref longint offsets[$], ref int sizes[$]);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      longint offset = 0;
      int left = total;
      offsets.delete();
      sizes.delete();
      while (left > 0) begin
        int size = (left >= 2 && chance(50)) ? 2 : 1;
        offsets.push_back(offset);
        sizes.push_back(size);
        left -= size;
        offset += chance(50) ? 1 : random_range(2, 8);
      end
      if (burst_inside(offsets, sizes)) return;
    end

    // Fall back to single completions 8 cycles apart
    offsets.delete();
    sizes.delete();
    for (int i = 0; i < total; i++) begin
      offsets.push_back(8 * i);
      sizes.push_back(1);
    end
  endfunction

  // Offer beats at their planned offsets, each run of consecutive beats queued at once
  // A beat queued right after a take is offered from the next cycle and taken the cycle after, 2 cycles after that take.
  task automatic drive_burst(tgl_packet roots[$], longint offsets[$], int sizes[$]);
    int index = 0;
    int beat = 0;
    while (beat < offsets.size()) begin
      tgl_packet last;
      int run_end = beat;
      forever begin
        last = roots[index + sizes[run_end] - 1];
        complete(roots[index], sizes[run_end] == 2 ? last : null);
        index += sizes[run_end];
        if (run_end + 1 >= offsets.size() || offsets[run_end + 1] != offsets[run_end] + 1) break;
        run_end++;
      end
      for (int waited = 0; waited < 200 && !last.completed; waited++) step();
      if (run_end + 1 < offsets.size())
        while (cycle < last.completion_cycle + offsets[run_end + 1] - offsets[run_end] - 2) step();
      beat = run_end + 1;
    end
  endtask

  // Wake-up latency of the first successor, for one completion and for a pair in one cycle
  task automatic run_latency();
    int worst = 0;
    string misses[$];
    start_block();
    cycle_limit = 120000;
    credit_delay_min = 2;
    credit_delay_max = 2;
    hold_all = 1;
    for (int round = 0; round < 10; round++) begin
      tgl_packet roots[2];
      tgl_packet successors[2][$];
      int pair = round >= 5;
      int count = (round % 5 == 4) ? 4 : 1;
      int latency;
      for (int r = 0; r <= pair; r++) begin
        roots[r] = enqueue_plain(0);
        wait_launched(roots[r]);
      end
      for (int r = 0; r <= pair; r++)
        for (int s = 0; s < count; s++) begin
          int names[$];
          names.push_back(roots[r].slot);
          successors[r].push_back(enqueue(names, pair ? ((round % 2) ? r * 2 : 2) : round % 4));
        end
      wait_replies();
      step(60);
      if (pair) complete(roots[0], roots[1]);
      else complete(roots[0]);
      for (int r = 0; r <= pair; r++) foreach (successors[r][s]) wait_launched(successors[r][s], 200);
      for (int r = 0; r <= pair; r++) begin
        latency = 1 << 30;
        foreach (successors[r][s])
          if (successors[r][s].launch_cycle - roots[r].completion_cycle < latency)
            latency = successors[r][s].launch_cycle - roots[r].completion_cycle;
        $display("[%0d] %s completion, %0d successors: first launch %0d cycles after the completion", cycle,
                 pair ? "paired" : "single", count, latency);
        if (latency > 10) misses.push_back($sformatf("wake-up latency %0d cycles, above 10", latency));
        if (latency > worst) worst = latency;
      end
      release_held();
      step(100);
    end

    // Single completions while an enqueue appends to another head of the same pool bank
    for (int offset = -4; offset <= 8; offset++) begin
      tgl_packet root;
      tgl_packet successor;
      tgl_packet neighbour;
      tgl_packet racer;
      tgl_packet spare[$];
      int names[$];
      int latency;
      root = enqueue_plain(0);
      wait_launched(root);
      for (int i = 0; i < 4; i++) spare.push_back(enqueue_plain(0));
      foreach (spare[i]) wait_launched(spare[i]);
      neighbour = null;
      foreach (spare[i]) if (neighbour == null && spare[i].slot % 4 == root.slot % 4) neighbour = spare[i];
      if (neighbour == null) begin
        fail($sformatf("none of four new tasks shares a pool bank with slot %0d", root.slot));
        break;
      end
      names.push_back(root.slot);
      successor = enqueue(names, offset & 3);
      wait_replies();
      step(40);
      names.delete();
      names.push_back(neighbour.slot);
      if (offset < 0) begin
        complete(root);
        step(-offset);
        racer = enqueue(names, 3);
      end else begin
        racer = enqueue(names, 3);
        step(offset);
        complete(root);
      end
      wait_launched(successor, 200);
      latency = successor.launch_cycle - root.completion_cycle;
      wait_replies();
      $display("[%0d] enqueue naming slot %0d of the same pool bank taken in cycle %0d, completion in cycle %0d: first launch %0d cycles after the completion",
               cycle, neighbour.slot, racer.take_cycle, root.completion_cycle, latency);
      if (latency > 10) misses.push_back($sformatf("wake-up latency %0d cycles with an append in the same pool bank, above 10", latency));
      if (latency > worst) worst = latency;
      release_held();
      step(100);
    end

    // Paired completions of two heads in one pool bank while an enqueue appends to a third head of that bank
    for (int offset = -4; offset <= 8; offset++) begin
      tgl_packet roots[2];
      tgl_packet successors[2];
      tgl_packet neighbour;
      tgl_packet racer;
      tgl_packet spare[$];
      tgl_packet group[$];
      int names[$];
      int latency[2];

      // Start twelve held tasks, so that one pool bank holds at least three of them
      for (int i = 0; i < 12; i++) spare.push_back(enqueue_plain(0));
      foreach (spare[i]) wait_launched(spare[i]);
      for (int bank = 0; bank < 4 && group.size() < 3; bank++) begin
        group.delete();
        foreach (spare[i]) if (spare[i].slot % 4 == bank && group.size() < 3) group.push_back(spare[i]);
      end
      if (group.size() < 3) begin
        fail("no pool bank holds three of twelve new tasks");
        break;
      end
      roots[0] = group[0];
      roots[1] = group[1];
      neighbour = group[2];

      // Give each root one successor
      for (int r = 0; r < 2; r++) begin
        names.delete();
        names.push_back(roots[r].slot);
        successors[r] = enqueue(names, offset & 3);
      end
      wait_replies();
      step(40);

      // Race the enqueue naming the third task against the pair
      names.delete();
      names.push_back(neighbour.slot);
      if (offset < 0) begin
        complete(roots[0], roots[1]);
        step(-offset);
        racer = enqueue(names, 3);
      end else begin
        racer = enqueue(names, 3);
        step(offset);
        complete(roots[0], roots[1]);
      end
      foreach (successors[r]) wait_launched(successors[r], 200);
      wait_replies();
      if (roots[0].completion_cycle != roots[1].completion_cycle)
        misses.push_back($sformatf("paired completions taken in cycles %0d and %0d, expected one cycle",
                                   roots[0].completion_cycle, roots[1].completion_cycle));
      if (roots[0].completion_cycle - racer.take_cycle != offset)
        misses.push_back($sformatf("paired completions taken in cycle %0d and enqueue in cycle %0d, intended offset %0d",
                                   roots[0].completion_cycle, racer.take_cycle, offset));

      // Measure each root's first launch from its own completion
      foreach (roots[r]) latency[r] = successors[r].launch_cycle - roots[r].completion_cycle;
      $display("[%0d] paired completions of slots %0d and %0d in cycle %0d, enqueue naming slot %0d of their pool bank in cycle %0d: first launches %0d and %0d cycles after the completions",
               cycle, roots[0].slot, roots[1].slot, roots[0].completion_cycle, neighbour.slot, racer.take_cycle,
               latency[0], latency[1]);
      foreach (roots[r]) begin
        if (latency[r] > 10)
          misses.push_back($sformatf("wake-up latency %0d cycles on completion lane %0d of a pair in one pool bank, completion %0d cycles after an enqueue appending in that bank, above 10",
                                     latency[r], r, offset));
        if (latency[r] > worst) worst = latency[r];
      end
      release_held();
      step(100);
    end

    // Completions of two heads in one pool bank one cycle apart while an enqueue appends to the second head
    // The first lane's head read can make the append's head write yield, and the second lane then reads the head
    // whose write is held. The racing task is found only if that read is served from the held write.
    for (int offset = 0; offset <= 8; offset++) begin
      tgl_packet roots[2];
      tgl_packet successors[2];
      tgl_packet racer;
      tgl_packet spare[$];
      tgl_packet group[$];
      int names[$];
      int latency[2];

      // Start eight held tasks, so that one pool bank holds two of them
      for (int i = 0; i < 8; i++) spare.push_back(enqueue_plain(0));
      foreach (spare[i]) wait_launched(spare[i]);
      for (int bank = 0; bank < 4 && group.size() < 2; bank++) begin
        group.delete();
        foreach (spare[i]) if (spare[i].slot % 4 == bank && group.size() < 2) group.push_back(spare[i]);
      end
      if (group.size() < 2) begin
        fail("no pool bank holds two of eight new tasks");
        break;
      end
      roots[0] = group[0];
      roots[1] = group[1];

      // Give each root one successor
      for (int r = 0; r < 2; r++) begin
        names.delete();
        names.push_back(roots[r].slot);
        successors[r] = enqueue(names, 0);
      end
      wait_replies();
      step(40);

      // Race the enqueue naming the second root against the two completions
      names.delete();
      names.push_back(roots[1].slot);
      racer = enqueue(names, 3);
      step(offset);
      complete(roots[0]);
      complete(roots[1]);
      foreach (successors[r]) wait_launched(successors[r], 200);
      wait_launched(racer, 200);
      wait_replies();
      if (roots[1].completion_cycle - roots[0].completion_cycle != 1)
        misses.push_back($sformatf("completions taken in cycles %0d and %0d, expected one cycle apart",
                                   roots[0].completion_cycle, roots[1].completion_cycle));
      if (roots[0].completion_cycle - racer.take_cycle != offset)
        misses.push_back($sformatf("first completion taken in cycle %0d and enqueue in cycle %0d, intended offset %0d",
                                   roots[0].completion_cycle, racer.take_cycle, offset));

      // Measure each root's first launch from its own completion, the racer counting for the second root
      latency[0] = successors[0].launch_cycle - roots[0].completion_cycle;
      latency[1] = successors[1].launch_cycle - roots[1].completion_cycle;
      if (racer.launch_cycle - roots[1].completion_cycle < latency[1])
        latency[1] = racer.launch_cycle - roots[1].completion_cycle;
      $display("[%0d] completions of slots %0d and %0d in cycles %0d and %0d, enqueue naming slot %0d in cycle %0d: first launches %0d and %0d cycles after the completions, new task %0d",
               cycle, roots[0].slot, roots[1].slot, roots[0].completion_cycle, roots[1].completion_cycle, roots[1].slot,
               racer.take_cycle, latency[0], latency[1], racer.launch_cycle - roots[1].completion_cycle);
      foreach (roots[r]) begin
        if (latency[r] > 10)
          misses.push_back($sformatf("wake-up latency %0d cycles on completion %0d of two in one pool bank one cycle apart, first completion %0d cycles after an enqueue appending to the second head, above 10",
                                     latency[r], r, offset));
        if (latency[r] > worst) worst = latency[r];
      end
      release_held();
      step(100);
    end

    // Single completions while an enqueue naming the completed task appends to its head
    // The walk of a full head meets the new entry first and the moved successors one entry later, so the
    // case takes the first launch among all of the task's successors, not the named successor alone.
    for (int full = 0; full <= 1; full++) begin
      int case_worst = 0;
      string head = full ? "full" : "part-filled";
      for (int offset = -2; offset <= 8; offset++) begin
        tgl_packet root;
        tgl_packet successor;
        tgl_packet racer;
        tgl_packet family[$];
        int names[$];
        int latency;
        root = enqueue_plain(0);
        wait_launched(root);
        names.push_back(root.slot);
        successor = enqueue(names, 0);
        family.push_back(successor);
        if (full) for (int i = 0; i < 3; i++) family.push_back(enqueue(names, 0));
        wait_replies();
        step(40);
        if (offset < 0) begin
          complete(root);
          step(-offset);
          racer = enqueue(names, 0);
        end else begin
          racer = enqueue(names, 0);
          step(offset);
          complete(root);
        end
        family.push_back(racer);
        foreach (family[i]) wait_launched(family[i], 200);
        wait_replies();
        if (root.completion_cycle - racer.take_cycle != offset)
          misses.push_back($sformatf("completion taken in cycle %0d and enqueue in cycle %0d, intended offset %0d",
                                     root.completion_cycle, racer.take_cycle, offset));
        latency = 1 << 30;
        foreach (family[i])
          if (family[i].launch_cycle > root.completion_cycle && family[i].launch_cycle - root.completion_cycle < latency)
            latency = family[i].launch_cycle - root.completion_cycle;
        $display("[%0d] %s head, completion %0d cycles after an enqueue naming it: first launch %0d cycles after the completion, named successor %0d, new task %0d",
                 cycle, head, offset, latency, successor.launch_cycle - root.completion_cycle, racer.launch_cycle - root.completion_cycle);
        if (latency > 10)
          misses.push_back($sformatf("wake-up latency %0d cycles with an append to the %s head %0d cycles before the completion, above 10",
                                     latency, head, offset));
        if (latency > case_worst) case_worst = latency;
        if (latency > worst) worst = latency;
        release_held();
        step(100);
      end
      $display("[%0d] worst wake-up latency with an append to a %s head: %0d cycles", cycle, head, case_worst);
    end
    // Paired completions whose first successors share counter bank 3 and whose second successors lie in bank 0
    begin
      int lengths[2] = '{4, 3};
      int latency[2];
      string layout;
      $display("[%0d] latency: paired lists whose first successors share a counter bank", cycle);
      paired_lists(lengths, 2, 3, 0, latency, layout);
      if (pair_walk[0][0].slot % BANKS != 3 || pair_walk[1][0].slot % BANKS != 3 || pair_walk[0][1].slot % BANKS != 0
          || pair_walk[1][1].slot % BANKS != 0)
        fail($sformatf("lists not laid out as intended: %s", layout));
      $display("[%0d] slot/bank@cycle in walk order, %s: first launches %0d and %0d cycles after the completions", cycle,
               layout, latency[0], latency[1]);
      foreach (latency[i]) begin
        if (latency[i] > 10)
          misses.push_back($sformatf("wake-up latency %0d cycles for the first successor of lane %0d, first successors in one counter bank, above 10",
                                     latency[i], i));
        if (latency[i] > worst) worst = latency[i];
      end
    end

    // Random pairs of short lists of one priority, set up in batches and completed one pair at a time
    // The successors are enqueued one list position at a time over the batch, so appends to one head stay apart
    // and keep their order.
    begin
      int late = 0;
      int sweep_worst = 0;
      $display("[%0d] latency: 300 random pairs of lists of 1 to 4 successors", cycle);
      for (int batch = 0; batch < 10; batch++) begin
        tgl_packet roots[$];
        int lengths[$];
        int levels[$];
        int turn[$];
        for (int i = 0; i < 60; i++) begin
          roots.push_back(enqueue_plain(0));
          lengths.push_back(random_range(1, 4));
          turn.push_back(i);
        end
        for (int i = 0; i < 30; i++) levels.push_back(random_range(0, 3));
        wait_replies();
        foreach (roots[i]) wait_launched(roots[i]);
        for (int position = 0; position < 4; position++) begin
          turn.shuffle();
          foreach (turn[t])
            if (position < lengths[turn[t]]) begin
              int names[$];
              names.push_back(roots[turn[t]].slot);
              void'(enqueue(names, levels[turn[t] / 2]));
            end
        end
        wait_replies();
        step(40);
        wait_walks_done();
        for (int pair = 0; pair < 30; pair++) begin
          int latency[2];
          string layout = "";
          complete(roots[2 * pair], roots[2 * pair + 1]);
          for (int waited = 0; waited < 200 && !roots[2 * pair].completed; waited++) step();
          for (int r = 0; r < 2; r++) begin
            tgl_packet root = roots[2 * pair + r];
            model.walk_order(root, pair_walk[r]);
            if (pair_walk[r].size() != lengths[2 * pair + r])
              fail($sformatf("model holds %0d successors of slot %0d, %0d were enqueued", pair_walk[r].size(), root.slot,
                             lengths[2 * pair + r]));
            for (int i = 0; i < pair_walk[r].size(); i++) wait_launched(pair_walk[r][i], 200);
            latency[r] = pair_walk[r][0].launch_cycle - root.completion_cycle;
            layout = {layout, $sformatf("%s slot %0d:", r == 0 ? "" : ",", root.slot)};
            for (int i = 0; i < pair_walk[r].size(); i++)
              layout = {layout, $sformatf(" %0d/%0d@%0d", pair_walk[r][i].slot, pair_walk[r][i].slot % BANKS,
                                          pair_walk[r][i].launch_cycle - root.completion_cycle)};
            if (latency[r] > sweep_worst) sweep_worst = latency[r];
          end
          if (roots[2 * pair].completion_cycle != roots[2 * pair + 1].completion_cycle)
            fail($sformatf("paired completions taken in cycles %0d and %0d, expected one cycle",
                           roots[2 * pair].completion_cycle, roots[2 * pair + 1].completion_cycle));
          if (latency[0] > 10 || latency[1] > 10) begin
            late++;
            if (late <= 3) $display("[%0d] pair %0d, slot/bank@cycle in walk order, %s", cycle, 30 * batch + pair, layout);
          end
          step(8);
        end
        release_held();
        step(60);
        if (batch % 5 == 4) $display("[%0d] %0d pairs, %0d with a first successor later than cycle 10", cycle, 30 * batch + 30, late);
      end
      if (late > 0) misses.push_back($sformatf("%0d of 300 random pairs had a first successor later than cycle 10, worst %0d", late, sweep_worst));
      if (sweep_worst > worst) worst = sweep_worst;
    end

    // Later successors of one completion while a task of their priority becomes ready on its own
    // The task's enqueue names the completed task, so its name is checked near the completion and it is ready either in
    // the list or on its own. Each successor in walk order may launch one cycle later for every such task ahead of it,
    // and after the first of a list of 4n + 1, whose lone head successor leaves a cycle without a decrement. Each offset
    // is run with the list starting in every counter bank, since the bank order decides which of two ready tasks waits.
    for (int count = 2; count <= 4; count++) begin
      int case_worst = 0;
      for (int round = 0; round < 11 * BANKS; round++) begin
        int offset = round / BANKS - 2;
        tgl_packet root;
        tgl_packet racer;
        tgl_packet order[$];
        int names[$];
        int late = 0;
        string layout = "";
        root = enqueue_plain(0);
        wait_launched(root);
        names.push_back(root.slot);
        align_allocation(round % BANKS);
        for (int i = 0; i < count; i++) begin
          void'(enqueue(names, 1));
          wait_replies();
          step(4);
        end
        step(40);
        wait_walks_done();
        if (offset < 0) begin
          complete(root);
          step(-offset);
          racer = enqueue(names, 1);
        end else begin
          racer = enqueue(names, 1);
          step(offset);
          complete(root);
        end
        wait_replies();
        for (int waited = 0; waited < 200 && !root.completed; waited++) step();
        model.walk_order(root, order);
        foreach (order[i]) wait_launched(order[i], 200);
        wait_launched(racer, 200);
        if (root.completion_cycle - racer.take_cycle != offset)
          misses.push_back($sformatf("completion taken in cycle %0d and enqueue in cycle %0d, intended offset %0d",
                                     root.completion_cycle, racer.take_cycle, offset));
        foreach (order[i]) begin
          int bound = 10 + i;
          bit listed = 0;
          foreach (order[j]) if (order[j] == racer) listed = 1;
          if (!listed && racer.launch_cycle < order[i].launch_cycle) bound++;
          if (i > 0 && (order.size() % 4 == 1 || (!listed && order.size() % 4 == 0))) bound++;
          if (order[i].launch_cycle - root.completion_cycle > bound) late++;
          if (order[i].launch_cycle - root.completion_cycle - bound > case_worst)
            case_worst = order[i].launch_cycle - root.completion_cycle - bound;
          layout = {layout, $sformatf(" %0d", order[i].launch_cycle - root.completion_cycle)};
        end
        if (late > 0) begin
          $display("[%0d] %0d successors from counter bank %0d, completion %0d cycles after an enqueue naming it: successors launched in cycles%s, new task in %0d",
                   cycle, count, round % BANKS, offset, layout, racer.launch_cycle - root.completion_cycle);
          misses.push_back($sformatf("%0d of %0d successors later than one per cycle after cycle 10, list from counter bank %0d, completion %0d cycles after an enqueue naming it",
                                     late, order.size(), round % BANKS, offset));
        end
        release_held();
        step(60);
      end
      $display("[%0d] %0d successors beside a task ready on its own: latest successor %0d cycles past its bound", cycle, count, case_worst);
    end

    // Two walks ahead of a pair, all four heads in one pool bank, with more than two lanes free
    if (LANES > 2) begin
      for (int round = 0; round < 2; round++) begin
        tgl_packet spare[$];
        tgl_packet group[$];
        tgl_packet walkers[2];
        tgl_packet pair[2];
        tgl_packet pair_successors[2];
        tgl_packet blocked[$];
        tgl_packet blocker;
        int names[$];
        int latency[2];
        $display("[%0d] latency: a pair one cycle behind two other walks, all heads in one pool bank", cycle);
        for (int i = 0; i < 16; i++) spare.push_back(enqueue_plain(0));
        foreach (spare[i]) wait_launched(spare[i]);
        for (int bank = 0; bank < BANKS && group.size() < 4; bank++) begin
          group.delete();
          foreach (spare[i]) if (spare[i].slot % BANKS == bank && group.size() < 4) group.push_back(spare[i]);
        end
        if (group.size() < 4) begin
          fail("no pool bank holds four of sixteen new tasks");
          break;
        end
        blocker = null;
        foreach (spare[i]) if (blocker == null && spare[i].slot % BANKS != group[0].slot % BANKS) blocker = spare[i];
        walkers[0] = group[0];
        walkers[1] = group[1];
        pair[0] = group[2];
        pair[1] = group[3];
        foreach (walkers[w])
          for (int i = 0; i < 6; i++) begin
            names.delete();
            names.push_back(walkers[w].slot);
            names.push_back(blocker.slot);
            blocked.push_back(enqueue(names, 2));
          end
        foreach (pair[p]) begin
          names.delete();
          names.push_back(pair[p].slot);
          pair_successors[p] = enqueue(names, round);
        end
        wait_replies();
        step(40);
        wait_walks_done();
        complete(walkers[0], walkers[1]);
        complete(pair[0], pair[1]);
        foreach (pair_successors[p]) wait_launched(pair_successors[p], 200);
        // The block may hold comp_ready low after the walks, and the pair is then timed from its own take
        if (pair[1].completion_cycle != pair[0].completion_cycle)
          misses.push_back($sformatf("pair taken in cycles %0d and %0d, expected one cycle", pair[0].completion_cycle,
                                     pair[1].completion_cycle));
        if (pair[0].completion_cycle != walkers[0].completion_cycle + 1)
          $display("[%0d] note: the pair was taken %0d cycles after the walks", cycle, pair[0].completion_cycle - walkers[0].completion_cycle);
        foreach (pair[p]) latency[p] = pair_successors[p].launch_cycle - pair[p].completion_cycle;
        $display("[%0d] heads in pool bank %0d, walks of slots %0d and %0d in cycle -1: pair of slots %0d and %0d launches its successors %0d and %0d cycles after its completions",
                 cycle, group[0].slot % BANKS, walkers[0].slot, walkers[1].slot, pair[0].slot, pair[1].slot, latency[0], latency[1]);
        foreach (latency[p]) begin
          if (latency[p] > 10)
            misses.push_back($sformatf("wake-up latency %0d cycles on lane %0d of a pair behind two walks in its pool bank, above 10",
                                       latency[p], p));
          if (latency[p] > worst) worst = latency[p];
        end
        complete(blocker);
        foreach (blocked[i]) wait_launched(blocked[i], 500);
        release_held();
        step(100);
      end
    end else begin
      $display("[%0d] latency: a pair behind two other walks needs more than two lanes, skipped with LANES = %0d", cycle, LANES);
    end
    // Three completions in two cycles with first successors in one or two counter banks, on a full table
    // The pair's heads lie in different pool banks, and the third completion is taken in the next cycle.
    begin
      int heads[3];
      int targets[3];
      int latency[3];
      int late = 0;
      int case_worst = 0;
      string layout;
      int pair_banks[$];
      int third_banks[$];
      int levels[$];
      int fixed;
      int level;

      // List the bank pairs at every priority
      // The pair in counter bank 2 with the third successor in bank 1 at priority 1 stays the second round.
      pair_banks.push_back(2);
      third_banks.push_back(1);
      levels.push_back(1);
      for (int priority_level = 0; priority_level < PRIORITIES; priority_level++)
        for (int pair_bank = 0; pair_bank < BANKS; pair_bank++)
          for (int third_bank = 0; third_bank < BANKS; third_bank++)
            if (third_bank != pair_bank && !(priority_level == 1 && pair_bank == 2 && third_bank == 1)) begin
              pair_banks.push_back(pair_bank);
              third_banks.push_back(third_bank);
              levels.push_back(priority_level);
            end
      fixed = 1 + pair_banks.size();

      finish_tasks();
      fill_table();
      for (int round = 0; round < fixed + 60; round++) begin
        int trio_worst = 0;

        // Take the fixed layouts, then random slots
        // The pair's second successor waits a cycle at its counter bank and meets the third completion's
        // successor in the queue, where the older stamp must go first to keep both within 10 cycles.
        if (round == 0) begin
          heads = '{8, 9, 13};
          targets = '{21, 5, 1};
          level = 1;
        end else if (round < fixed) begin
          heads = '{8, 9, 10};
          targets = '{4 + pair_banks[round - 1], 20 + pair_banks[round - 1], 4 + third_banks[round - 1]};
          level = levels[round - 1];
        end else begin
          int bank = random_range(0, BANKS - 1);
          heads[0] = random_range(0, SLOTS - 1);
          do heads[1] = random_range(0, SLOTS - 1); while (heads[1] % BANKS == heads[0] % BANKS);
          do heads[2] = random_range(0, SLOTS - 1); while (heads[2] == heads[0] || heads[2] == heads[1]);
          foreach (targets[i]) begin
            bit taken;
            do begin
              targets[i] = BANKS * random_range(0, SLOTS / BANKS - 1) + bank;
              taken = 0;
              foreach (heads[h]) if (heads[h] == targets[i]) taken = 1;
              for (int j = 0; j < i; j++) if (targets[j] == targets[i]) taken = 1;
            end while (taken);
          end
          level = random_range(0, PRIORITIES - 1);
        end
        if (round == 2) $display("[%0d] latency: pair and third completion in every ordered pair of counter banks at every priority", cycle);
        if (round == fixed) $display("[%0d] latency: 60 rounds of a pair and a third completion, first successors in one counter bank", cycle);
        wake_trio(heads, targets, level, round < fixed, latency, layout);
        foreach (latency[i]) if (latency[i] > trio_worst) trio_worst = latency[i];
        if (round < fixed)
          $display("[%0d] pair and a third completion one cycle later at priority %0d, head@take -> successor/bank@launch: %s, latencies %0d %0d %0d",
                   cycle, level, layout, latency[0], latency[1], latency[2]);
        if (trio_worst > 10) begin
          if (round < fixed)
            misses.push_back($sformatf("wake-up latency %0d cycles for a pair and a third completion in the next cycle at priority %0d, %s, above 10",
                                       trio_worst, level, layout));
          else begin
            late++;
            if (late <= 3) $display("[%0d] round %0d, head@take -> successor/bank@launch: %s", cycle, round - fixed, layout);
          end
        end
        if (round >= fixed && trio_worst > case_worst) case_worst = trio_worst;
        if (trio_worst > worst) worst = trio_worst;
      end
      $display("[%0d] %0d of 60 rounds with a first successor later than cycle 10, worst %0d", cycle, late, case_worst);
      if (late > 0)
        misses.push_back($sformatf("%0d of 60 rounds of a pair and a third completion had a first successor later than cycle 10, worst %0d",
                                   late, case_worst));
      finish_tasks();
    end

    // Random bursts of completions inside the stated limit, each with one successor in a random counter bank
    // Each completion is timed from its own take. A burst whose takes leave the limit, because comp_ready
    // was low, is reported and not judged.
    begin
      int late = 0;
      int case_worst = 0;
      int bursts = 0;
      int judged = 0;
      $display("[%0d] latency: random bursts of completions, at most n + 1 in n cycles", cycle);
      hold_all = 1;
      for (int batch = 0; batch < 4; batch++) begin
        tgl_packet roots[$];
        tgl_packet successors[$];
        longint offsets[$];
        int sizes[$];
        int burst_beats[$];
        int burst_levels[$];
        int root_levels[$];
        int order[$];
        int planned = 0;
        int index = 0;
        int beat = 0;

        // Plan the bursts and start their roots
        while (planned < 40) begin
          longint burst_offsets[$];
          int burst_sizes[$];
          int total = random_range(3, 6);
          if (total > 40 - planned) total = 40 - planned;
          plan_burst(total, burst_offsets, burst_sizes);
          burst_beats.push_back(burst_offsets.size());
          burst_levels.push_back(random_range(0, PRIORITIES - 1));
          foreach (burst_offsets[i]) begin
            offsets.push_back(burst_offsets[i]);
            sizes.push_back(burst_sizes[i]);
          end
          planned += total;
        end
        for (int i = 0; i < planned; i++) roots.push_back(enqueue_plain(0));
        wait_replies();
        foreach (roots[i]) wait_launched(roots[i]);
        foreach (burst_beats[b]) begin
          int count = 0;
          for (int i = beat; i < beat + burst_beats[b]; i++) count += sizes[i];
          for (int i = 0; i < count; i++) root_levels.push_back(burst_levels[b]);
          beat += burst_beats[b];
        end

        // Enqueue the successors in random order, since the allocator's bank rotation would spread one burst over the banks
        foreach (roots[i]) begin
          order.push_back(i);
          successors.push_back(null);
        end
        order.shuffle();
        foreach (order[i]) begin
          int names[$];
          names.push_back(roots[order[i]].slot);
          successors[order[i]] = enqueue(names, root_levels[order[i]]);
        end
        wait_replies();
        step(40);
        wait_walks_done();

        // Drive each burst and time every successor from its own completion
        index = 0;
        beat = 0;
        foreach (burst_beats[b]) begin
          tgl_packet burst_roots[$];
          longint burst_offsets[$];
          longint takes[$];
          int burst_sizes[$];
          int count = 0;
          int burst_worst = 0;
          string layout = "";
          for (int i = beat; i < beat + burst_beats[b]; i++) begin
            burst_offsets.push_back(offsets[i]);
            burst_sizes.push_back(sizes[i]);
            count += sizes[i];
          end
          for (int i = 0; i < count; i++) burst_roots.push_back(roots[index + i]);
          drive_burst(burst_roots, burst_offsets, burst_sizes);
          for (int i = 0; i < count; i++) wait_launched(successors[index + i], 200);
          count = 0;
          foreach (burst_sizes[i]) begin
            takes.push_back(burst_roots[count].completion_cycle);
            count += burst_sizes[i];
          end
          for (int i = 0; i < count; i++) begin
            int latency = successors[index + i].launch_cycle - burst_roots[i].completion_cycle;
            if (latency > burst_worst) burst_worst = latency;
            layout = {layout, $sformatf(" %0d@%0d->%0d/%0d@%0d", burst_roots[i].slot, burst_roots[i].completion_cycle - takes[0],
                                        successors[index + i].slot, successors[index + i].slot % BANKS,
                                        successors[index + i].launch_cycle - takes[0])};
          end
          bursts++;
          if (!burst_inside(takes, burst_sizes)) begin
            $display("[%0d] note: burst taken outside the limit, not judged:%s", cycle, layout);
          end else begin
            judged++;
            if (burst_worst > case_worst) case_worst = burst_worst;
            if (burst_worst > worst) worst = burst_worst;
            if (burst_worst > 10) begin
              late++;
              if (late <= 3) $display("[%0d] burst %0d, priority %0d, head@take->successor/bank@launch:%s", cycle, bursts - 1,
                                      burst_levels[b], layout);
            end
          end
          index += count;
          beat += burst_beats[b];
          step(20);
        end
        release_held();
        wait_walks_done();
      end
      $display("[%0d] %0d bursts, %0d judged, %0d with a successor later than cycle 10 after its own completion, worst %0d",
               cycle, bursts, judged, late, case_worst);
      if (late > 0)
        misses.push_back($sformatf("%0d of %0d bursts inside the limit had a successor later than cycle 10 after its own completion, worst %0d",
                                   late, judged, case_worst));
    end
    figure("wake_latency_cycles", $sformatf("%0d", worst));
    foreach (misses[i]) fail(misses[i]);
    drain();
  endtask

  task automatic run_random();
    start_block();
    if (stall != 0) begin
      stat_ready_pct = 60;
      enq_gap_pct = 20;
      comp_gap_pct = 30;
      credit_delay_min = 1;
      credit_delay_max = 40;
      exec_delay_min = 5;
      exec_delay_max = 300;
    end else begin
      credit_delay_min = 1;
      credit_delay_max = 8;
      exec_delay_min = 5;
      exec_delay_max = 200;
    end
    for (int phase = 0; phase < 10; phase++) begin
      $display("[%0d] random traffic, phase %0d: %0d launched, %0d completions", cycle, phase, model.launches, model.accepted_completions);
      random_traffic(1000, 60 + 4 * phase, 200 + 60 * phase);
    end
    drain();
  endtask

  // Fill every slot with launches off
  task automatic fill_slots(int count, output tgl_packet filled[$]);
    set_launch_enable(0);
    for (int i = 0; i < count; i++) filled.push_back(enqueue_plain());
    wait_replies();
  endtask

  // Free one slot at a time into a steady stream of enqueues, so every found-slot queue runs empty and refills
  task automatic refill_one_at_a_time(tgl_packet filled[$]);
    tgl_packet stream[$];
    tgl_packet victim;
    tgl_packet refill;
    int checked = 0;
    $display("[%0d] limits: slots freed one at a time into a stream of enqueues", cycle);
    hold_all = 1;
    set_launch_enable(1);
    foreach (filled[i]) wait_launched(filled[i], 20000);
    step(20);
    for (int round = 0; round < 16; round++) begin
      int bank = round % 4;

      // Complete one held task of this bank
      victim = null;
      foreach (held[i]) if (victim == null && held[i].launch_slot % 4 == bank) victim = held[i];
      if (victim == null) begin
        fail($sformatf("no held task in bank %0d", bank));
        return;
      end
      complete(victim);

      // Keep enqueues at the port until one of them is given the freed slot
      refill = null;
      for (int waited = 0; waited < 400 && refill == null; waited++) begin
        while (send_queue.size() < 2) stream.push_back(enqueue_plain());
        step();
        foreach (stream[i]) if (refill == null && stream[i].replied && stream[i].status == ST_OK) refill = stream[i];
        while (stream.size() > 0 && stream[0].replied) void'(stream.pop_front());
      end
      if (refill == null) begin
        fail($sformatf("slot %0d, freed in a full table, not given to any of the enqueues behind it", victim.launch_slot));
        return;
      end
      if (refill.slot != victim.launch_slot)
        fail($sformatf("enqueue given slot %0d while slot %0d was the only free one", refill.slot, victim.launch_slot));
      wait_launched(refill, 200);
      checked++;
    end
    wait_replies();
    $display("[%0d] %0d slots freed into a full table and taken again by the enqueue stream", cycle, checked);
  endtask

  // A task that must wait: one of its real predecessors has not completed
  function automatic bit must_wait(tgl_packet p);
    if (p.launched) return 0;
    foreach (p.waits_on[i]) if (!p.waits_on[i].completed) return 1;
    return 0;
  endfunction

  // Name every slot while its task waits, and expect no task launched before the task it names
  task automatic name_every_waiting_slot();
    bit covered[SLOTS];
    int covered_count = 0;
    tgl_packet root;
    tgl_packet nodes[$];
    int targets[$];
    int free_count;
    int round = 0;
    $display("[%0d] limits: every slot named while its task waits", cycle);
    // Start 64 chains under one held root
    hold_all = 1;
    root = enqueue_plain(0);
    wait_launched(root);
    for (int i = 0; i < 64; i++) begin
      int names[$];
      names.push_back(root.slot);
      nodes.push_back(enqueue(names));
    end
    wait_replies();
    while (covered_count < SLOTS && round < 40) begin
      tgl_packet wave[$];
      round++;

      // Name the waiting tasks in slots not yet named, one name per new task
      targets.delete();
      for (int s = 0; s < SLOTS; s++)
        if (!covered[s] && model.slot_instance[s] != null && must_wait(model.slot_instance[s])) targets.push_back(s);
      free_count = model.free_slots_low();
      foreach (targets[i]) begin
        int names[$];
        if (i >= free_count) break;
        names.push_back(targets[i]);
        wave.push_back(enqueue(names));
      end
      wait_replies();
      foreach (wave[i]) begin
        if (wave[i].status == ST_OK && !covered[targets[i]]) begin
          covered[targets[i]] = 1;
          covered_count++;
        end
        nodes.push_back(wave[i]);
      end

      // Complete the launched tasks to free their slots and start the next task of each chain
      if (wave.size() == 0 || free_count <= targets.size()) begin
        step(30);
        while (held.size() > 0) complete(held[0]);
        for (int waited = 0; waited < 2000 && beat_valid.size() > 0; waited++) step();
        // Walk ends are not seen at the ports, so wait until the launches they cause have stopped before taking the slots as free
        step(30);
        for (int waited = 0; waited < 2000 && cycle - model.launch_cycles[model.launch_cycles.size() - 1] < 60; waited++) step();
        model.settle();
      end
    end
    foreach (nodes[i]) if (nodes[i].status != ST_OK) fail($sformatf("task naming a waiting slot answered %0d", nodes[i].status));
    $display("[%0d] %0d of %0d slots named while their task waited, in %0d rounds", cycle, covered_count, SLOTS, round);
    if (covered_count < SLOTS) fail($sformatf("only %0d slots were named while their task waited", covered_count));
    finish_tasks();
  endtask

  task automatic run_limits();
    tgl_packet filled[$];
    tgl_packet extra[$];
    tgl_packet root;
    tgl_packet successors[$];
    longint first_take;
    longint last_take;
    longint first_reply;
    longint last_reply;
    int rejected;
    start_block();

    // Every slot in use: NO_SLOT replies while the port keeps taking packets at full rate
    $display("[%0d] limits: all slots in use", cycle);
    fill_slots(SLOTS, filled);
    first_take = filled[0].take_cycle;
    last_take = filled[SLOTS - 1].take_cycle;
    first_reply = filled[0].reply_cycle;
    last_reply = filled[SLOTS - 1].reply_cycle;
    $display("[%0d] %0d enqueues taken in %0d cycles, replies in %0d cycles", cycle, SLOTS, last_take - first_take + 1,
             last_reply - first_reply + 1);
    expect_register(REG_FREE_SLOTS, 0, "FREE_SLOTS with every slot waiting");
    for (int i = 0; i < 64; i++) begin
      int names[$];
      if (i % 8 == 0) names.push_back(filled[i].slot);
      extra.push_back(enqueue(names));
    end
    wait_replies();
    rejected = 0;
    foreach (extra[i]) if (extra[i].status == ST_NO_SLOT) rejected++;
    if (rejected != extra.size()) fail($sformatf("%0d of %0d enqueues to a full block got NO_SLOT", rejected, extra.size()));
    if (extra[63].take_cycle - extra[0].take_cycle > 63 + 16)
      fail($sformatf("enqueues held back with every slot in use: 64 taken in %0d cycles", extra[63].take_cycle - extra[0].take_cycle + 1));
    refill_one_at_a_time(filled);
    drain();
    name_every_waiting_slot();

    // Pool exhausted under a pending root: eight appends per successor
    $display("[%0d] limits: successor pool exhausted", cycle);
    root = enqueue_plain(0);
    root.hold = 1;
    wait_launched(root);
    for (int i = 0; i < 520; i++) begin
      int names[$];
      for (int n = 0; n < 8; n++) names.push_back(root.slot);
      successors.push_back(enqueue(names, 2));
    end
    void'(enqueue_plain(1));
    wait_replies();
    step(100);
    model.settle();
    rejected = 0;
    foreach (successors[i]) if (successors[i].status == ST_NO_POOL) rejected++;
    $display("[%0d] %0d of %0d successors got NO_POOL", cycle, rejected, successors.size());
    if (rejected == 0) fail("no NO_POOL reply with the pool exhausted");
    void'(register_read(REG_FREE_POOL));
    wait_replies();

    // The root's walk returns the entries
    complete(root);
    foreach (successors[i]) if (successors[i].status == ST_OK) wait_launched(successors[i], 20000);
    step(50);
    begin
      int names[$];
      for (int n = 0; n < 8; n++) names.push_back(successors[n].slot);
      successors.push_back(enqueue(names));
    end
    wait_replies();
    if (successors[successors.size() - 1].status != ST_OK) fail("enqueue after the walk refilled the pool was not accepted");
    drain();
  endtask

  task automatic run_backpressure();
    tgl_packet first[$];
    tgl_packet urgent[$];
    tgl_packet low[$];
    tgl_packet more[$];
    int names[$];
    longint start;
    start_block();
    void'(register_write(REG_AGE_LIMIT, 0));
    credit_delay_min = 2;
    credit_delay_max = 2;
    exec_delay_min = 10;
    exec_delay_max = 40;

    // Take every credit
    $display("[%0d] backpressure: credits exhausted", cycle);
    credit_hold = 1;
    hold_all = 1;
    for (int i = 0; i < CREDITS; i++) first.push_back(enqueue_plain(3));
    foreach (first[i]) wait_launched(first[i]);
    step(20);

    // Fill queue 0 from one walk and queue 3 from enqueues, then keep enqueuing
    names.push_back(first[0].slot);
    for (int i = 0; i < 60; i++) urgent.push_back(enqueue(names, 0));
    for (int i = 0; i < 300; i++) low.push_back(enqueue_plain(3));
    wait_replies();
    $display("[%0d] 60 enqueues with a predecessor taken in %0d cycles, 300 without in %0d cycles", cycle,
             urgent[59].take_cycle - urgent[0].take_cycle + 1, low[299].take_cycle - low[0].take_cycle + 1);
    if (low[299].take_cycle - low[0].take_cycle > 300 + 16)
      fail($sformatf("300 enqueues took %0d cycles with no credit", low[299].take_cycle - low[0].take_cycle + 1));
    complete(first[0]);
    step(100);
    for (int i = 1; i < CREDITS; i++) complete(first[i]);
    for (int i = 0; i < 100; i++) more.push_back(enqueue_plain(i % 4));
    wait_replies();
    if (more[99].take_cycle - more[0].take_cycle > 100 + 16)
      fail($sformatf("enqueues blocked by launch progress: 100 taken in %0d cycles", more[99].take_cycle - more[0].take_cycle + 1));
    step(100);

    // One credit at a time: the highest priority head goes first
    $display("[%0d] backpressure: priority order with full queues", cycle);
    launch_log.delete();
    for (int i = 0; i < 5; i++) begin
      credit_grant = 1;
      step(30);
      if (launch_log.size() != i + 1) fail($sformatf("%0d launches after %0d single credits", launch_log.size(), i + 1));
      else if (launch_log[i].priority_level != 0)
        fail($sformatf("launch %0d took priority %0d while priority 0 tasks were queued", i, launch_log[i].priority_level));
    end
    drain();

    // Backlogs launched from the ready bitmap, and ready tasks behind walks in their counter bank
    cycle_limit = 120000;
    bitmap_backlog(900, 0);
    bitmap_backlog(900, 1);
    bitmap_behind_walks();
  endtask

  // Predecessor faults, bad packets and dropped completions
  task automatic run_errors();
    tgl_packet filled[$];
    tgl_packet root;
    tgl_packet twin;
    tgl_packet self_named;
    tgl_packet waiting;
    tgl_packet p;
    tgl_packet roots[$];
    tgl_packet successors[$];
    int names[$];
    int free_slot;
    int dropped;
    string queued_orders[3] = '{"FFFFLL", "FLLFFF", "FFLFFL"};
    start_block();
    hold_all = 1;

    // Bad packets
    $display("[%0d] errors: bad packets", cycle);
    for (int op = 0; op < 16; op++) begin
      if (op inside {1, 2, 3}) continue;
      p = new();
      p.build_raw(op);
      send_queue.push_back(p);
    end
    for (int n = 9; n < 16; n++) begin
      p = new();
      p.build_enqueue(n, names, 1, 5);
      send_queue.push_back(p);
    end
    void'(register_read(8'h0a));
    void'(register_read(8'h0f));
    void'(register_read(8'h80));
    void'(register_read(8'hff));
    void'(register_write(REG_ID, 32'h0));
    void'(register_write(REG_FREE_SLOTS, 32'h5));
    void'(register_write(REG_FREE_POOL, 32'h5));
    void'(register_write(REG_CREDITS, 32'h5));
    void'(register_write(REG_LAUNCHES, 32'h5));
    void'(register_write(REG_ENQUEUES, 32'h5));
    void'(register_write(8'h0a, 32'h5));
    void'(register_write(8'hff, 32'h5));
    wait_replies();
    expect_register(REG_PACKET_ERRORS, 13 + 7 + 4 + 8, "PACKET_ERRORS after bad packets");
    expect_register(REG_ID, 32'h7467_6C01, "ID after a write");
    expect_register(REG_FREE_SLOTS, SLOTS, "FREE_SLOTS after a write");
    expect_register(REG_ENQUEUES, 0, "ENQUEUES after bad packets");
    void'(register_write(REG_PACKET_ERRORS, 32'hffff_ffff));
    expect_register(REG_PACKET_ERRORS, 0, "PACKET_ERRORS after a write");

    // Completions for free, waiting, completing and paired slots
    $display("[%0d] errors: dropped completions", cycle);
    root = enqueue_plain(0);
    wait_launched(root);
    names.delete();
    names.push_back(root.slot);
    waiting = enqueue(names, 1);
    names.push_back(root.slot);
    twin = enqueue(names, 1);
    wait_replies();
    step(30);
    free_slot = (root.slot + 512) % SLOTS;
    if (model.slot_instance[free_slot] != null) free_slot = (free_slot + 1) % SLOTS;
    beat_valid.push_back(2'b01);
    beat_task.push_back({10'd0, 10'(free_slot)});
    beat_valid.push_back(2'b10);
    beat_task.push_back({10'(waiting.slot), 10'd0});
    step(20);
    complete(root, root);
    beat_valid.push_back(2'b01);
    beat_task.push_back({10'd0, 10'(root.slot)});
    step(40);
    if (model.completion_errors != 4) fail($sformatf("bench expected 4 dropped completions, model counts %0d", model.completion_errors));
    expect_register(REG_COMPLETION_ERRORS, 4, "COMPLETION_ERRORS");
    wait_launched(waiting);
    wait_launched(twin);
    void'(register_write(REG_COMPLETION_ERRORS, 32'h1));
    expect_register(REG_COMPLETION_ERRORS, 0, "COMPLETION_ERRORS after a write");
    drain();

    // A dropped lane 0 beside a taken lane 1 while both walker lanes are busy
    $display("[%0d] errors: dropped lane 0 and taken lane 1 with every walker lane busy", cycle);
    hold_all = 1;
    roots.delete();
    for (int i = 0; i < 3; i++) roots.push_back(enqueue_plain(0));
    foreach (roots[i]) wait_launched(roots[i]);
    successors.delete();
    for (int r = 0; r < 2; r++) begin
      names.delete();
      names.push_back(roots[r].slot);
      for (int i = 0; i < 24; i++) successors.push_back(enqueue(names, 2));
    end
    wait_replies();
    step(30);
    free_slot = (roots[2].slot + 512) % SLOTS;
    while (model.slot_instance[free_slot] != null || model.launched_on[free_slot] != null) free_slot = (free_slot + 1) % SLOTS;
    dropped = model.completion_errors;
    complete(roots[0], roots[1]);
    for (int i = 0; i < held.size(); i++) if (held[i] == roots[2]) held.delete(i--);
    beat_valid.push_back(2'b11);
    beat_task.push_back({10'(roots[2].launch_slot), 10'(free_slot)});
    for (int waited = 0; waited < 200 && beat_valid.size() > 0; waited++) step();
    if (roots[2].completion_cycle != roots[0].completion_cycle + 1)
      fail($sformatf("completion pairs taken in cycles %0d and %0d, expected back to back", roots[0].completion_cycle, roots[2].completion_cycle));
    if (model.completion_errors != dropped + 1) fail("bench expected only lane 0 of the second pair to be dropped");
    foreach (successors[i]) wait_launched(successors[i], 500);
    expect_register(REG_COMPLETION_ERRORS, 1, "COMPLETION_ERRORS after a dropped lane 0");
    drain();

    // Six completions queued behind a long walk on every lane, four of them for free slots
    // As the lanes free, the first idle lane takes a dropped completion and stays idle, so two idle lanes then meet
    // two queued completions in one cycle. Each order puts dropped and accepted ones in other places of that pair.
    foreach (queued_orders[order]) begin
      tgl_packet pair[2];
      tgl_packet pair_successors[$];
      int free_slots[$];
      int entries[6];
      int spare_slot;
      int free_index;
      int pair_index;
      longint walk_end;
      $display("[%0d] errors: six completions queued behind %0d walks of 24 successors, order %s", cycle, LANES, queued_orders[order]);
      hold_all = 1;
      void'(register_write(REG_COMPLETION_ERRORS, 0));
      roots.delete();
      for (int i = 0; i < LANES; i++) roots.push_back(enqueue_plain(0));
      foreach (pair[p]) pair[p] = enqueue_plain(0);
      foreach (roots[i]) wait_launched(roots[i]);
      foreach (pair[p]) wait_launched(pair[p]);
      successors.delete();
      foreach (roots[r]) begin
        names.delete();
        names.push_back(roots[r].slot);
        for (int i = 0; i < 24; i++) successors.push_back(enqueue(names, 2));
      end
      pair_successors.delete();
      foreach (pair[p]) begin
        names.delete();
        names.push_back(pair[p].slot);
        for (int i = 0; i < 2; i++) pair_successors.push_back(enqueue(names, 1));
      end
      wait_replies();
      step(30);

      // Four free slots, kept apart so that no lane carries the other's slot
      spare_slot = random_range(0, SLOTS - 1);
      while (free_slots.size() < 4) begin
        spare_slot = (spare_slot + 37) % SLOTS;
        if (model.slot_instance[spare_slot] == null && model.launched_on[spare_slot] == null) free_slots.push_back(spare_slot);
      end
      free_index = 0;
      pair_index = 0;
      for (int i = 0; i < 6; i++) begin
        if (queued_orders[order][i] == "F") begin
          entries[i] = free_slots[free_index];
          free_index++;
        end else begin
          entries[i] = pair[pair_index].launch_slot;
          pair_index++;
        end
      end

      // Start every lane, then send the six two a cycle
      dropped = model.completion_errors;
      for (int i = 0; i < LANES; i += 2) complete(roots[i], i + 1 < LANES ? roots[i + 1] : null);
      foreach (pair[p]) for (int i = 0; i < held.size(); i++) if (held[i] == pair[p]) held.delete(i--);
      for (int i = 0; i < 6; i += 2) begin
        beat_valid.push_back(2'b11);
        beat_task.push_back({10'(entries[i + 1]), 10'(entries[i])});
      end
      for (int waited = 0; waited < 200 && beat_valid.size() > 0; waited++) step();
      step(1);
      if (model.completion_errors != dropped + 4)
        fail($sformatf("bench expected 4 dropped completions, model counts %0d", model.completion_errors - dropped));

      // Every walk decrements its own successors
      foreach (successors[i]) wait_launched(successors[i], 1000);
      foreach (pair_successors[i]) wait_launched(pair_successors[i], 1000);

      // Expect the six taken while every lane still walked, so they were queued
      // A lane's last decrement comes at least 5 cycles before its last launch, and the block may hold comp_ready low.
      walk_end = -1;
      foreach (roots[r]) begin
        longint root_last = 0;
        for (int i = 24 * r; i < 24 * r + 24; i++) if (successors[i].launch_cycle > root_last) root_last = successors[i].launch_cycle;
        if (walk_end < 0 || root_last < walk_end) walk_end = root_last;
      end
      foreach (pair[p])
        if (!pair[p].completed || pair[p].completion_cycle + 10 > walk_end)
          fail($sformatf("completion of slot %0d taken in cycle %0d, not before every lane's walk ended (first last launch in cycle %0d)",
                         pair[p].launch_slot, pair[p].completion_cycle, walk_end));
      expect_register(REG_COMPLETION_ERRORS, 4, "COMPLETION_ERRORS after six queued completions");
      finish_tasks();
      expect_register(REG_FREE_SLOTS, SLOTS, "FREE_SLOTS after six queued completions");
      expect_register(REG_FREE_POOL, 1024, "FREE_POOL after six queued completions");
    end
    drain();

    // A task naming its own slot: only one slot is free
    $display("[%0d] errors: a task naming its own slot", cycle);
    hold_all = 1;
    fill_slots(SLOTS - 1, filled);
    free_slot = -1;
    for (int s = 0; s < SLOTS; s++) if (model.slot_instance[s] == null) free_slot = s;
    names.delete();
    names.push_back(free_slot);
    names.push_back(free_slot);
    self_named = enqueue(names, 0);
    wait_replies();
    if (self_named.slot != free_slot) fail($sformatf("task got slot %0d, the only free slot was %0d", self_named.slot, free_slot));

    // Completions for waiting slots while launches are off
    dropped = model.completion_errors;
    beat_valid.push_back(2'b11);
    beat_task.push_back({10'(filled[5].slot), 10'(filled[6].slot)});
    step(20);
    if (model.completion_errors != dropped + 2) fail("bench expected both completions of waiting tasks to be dropped");
    set_launch_enable(1);
    wait_launched(self_named, 20000);
    drain();
  endtask

  // Sequences where requests meet on one slot, list or bank
  task automatic run_hazards();
    tgl_packet filled[$];
    tgl_packet first_pair[2];
    tgl_packet root;
    tgl_packet successors[$];
    tgl_packet roots[$];
    tgl_packet bank_tasks[$];
    int free_list[$];
    int names[$];
    int allocated_bank0;
    tgl_packet probe;
    tgl_packet pair[2];
    tgl_packet urgent[$];
    int appends;
    logic [31:0] pool;
    int base_launches;
    int base_completions;
    longint first_background;
    longint last_background;
    longint last_launch;
    int overlapped;
    int head_counts[4] = '{3, 4, 7, 8};
    start_block();
    credit_delay_min = 2;
    credit_delay_max = 6;
    exec_delay_min = 20;
    exec_delay_max = 60;

    // Two enqueues naming each other's slots with two slots free
    $display("[%0d] hazards: reused-slot sequence", cycle);
    fill_slots(SLOTS - 2, filled);
    for (int s = 0; s < SLOTS; s++) if (model.slot_instance[s] == null) free_list.push_back(s);
    first_pair[0] = enqueue(free_list, 1);
    first_pair[1] = enqueue(free_list, 1);
    wait_replies();
    $display("[%0d] free slots %0d %0d went to packets %0d and %0d", cycle, free_list[0], free_list[1],
             first_pair[0].slot, first_pair[1].slot);
    if (first_pair[1].waits_on.size() != 1) fail("second enqueue of the pair does not wait on the first");

    // Launches from one bank while enqueues write to it: only bank 0 slots come free
    $display("[%0d] hazards: launches and enqueues on one task-table bank", cycle);
    foreach (filled[i]) if (filled[i].slot % 4 != 0) filled[i].hold = 1;
    set_launch_enable(1);
    for (int waited = 0; waited < 20000 && model.launches < SLOTS; waited++) step();
    step(400);
    set_launch_enable(0);
    for (int i = 0; i < 48; i++) bank_tasks.push_back(enqueue_plain());
    wait_replies();
    void'(register_write(REG_CONTROL, 1));
    for (int i = 0; i < 48; i++) bank_tasks.push_back(enqueue_plain());
    wait_replies();
    allocated_bank0 = 0;
    foreach (bank_tasks[i]) if (bank_tasks[i].status == ST_OK && bank_tasks[i].slot % 4 == 0) allocated_bank0++;
    $display("[%0d] %0d of %0d new tasks in bank 0", cycle, allocated_bank0, bank_tasks.size());
    drain();

    // Back-to-back appends to one full head
    $display("[%0d] hazards: appends to a full head", cycle);
    root = enqueue_plain(0);
    root.hold = 1;
    wait_launched(root);
    names.delete();
    names.push_back(root.slot);
    for (int i = 0; i < 16; i++) successors.push_back(enqueue(names));
    names.push_back(root.slot);
    for (int i = 0; i < 8; i++) successors.push_back(enqueue(names));
    wait_replies();
    step(30);
    complete(root);
    foreach (successors[i]) wait_launched(successors[i]);
    drain();

    // An append racing a walk on one head
    $display("[%0d] hazards: appends racing walks", cycle);
    hold_all = 1;
    for (int offset = -4; offset <= 8; offset++) begin
      tgl_packet racer;
      root = enqueue_plain(1);
      wait_launched(root);
      names.delete();
      names.push_back(root.slot);
      if (offset % 2 == 0) for (int i = 0; i < 4; i++) void'(enqueue(names));
      wait_replies();
      step(20);
      if (offset < 0) begin
        racer = enqueue(names);
        step(-offset);
        complete(root);
      end else begin
        complete(root);
        step(offset);
        racer = enqueue(names);
      end
      wait_replies();
      step(40);
      $display("[%0d] enqueue taken in cycle %0d, completion in cycle %0d, %s", cycle, racer.take_cycle,
               root.completion_cycle, racer.waits_on.size() > 0 ? "a real predecessor" : "already satisfied");
      release_held();
    end
    drain();

    // Decrements to one counter in consecutive cycles, from both lanes and from one lane
    $display("[%0d] hazards: consecutive decrements", cycle);
    hold_all = 1;
    roots.delete();
    names.delete();
    for (int i = 0; i < 8; i++) roots.push_back(enqueue_plain(0));
    foreach (roots[i]) wait_launched(roots[i]);
    foreach (roots[i]) names.push_back(roots[i].slot);
    successors.delete();
    successors.push_back(enqueue(names, 1));
    names.delete();
    for (int i = 0; i < 8; i++) names.push_back(roots[0].slot);
    successors.push_back(enqueue(names, 1));
    names.delete();
    names.push_back(roots[1].slot);
    for (int i = 0; i < 32; i++) successors.push_back(enqueue(names, 2));
    wait_replies();
    step(30);
    for (int i = 0; i < 8; i += 2) complete(roots[i], roots[i + 1]);
    foreach (successors[i]) wait_launched(successors[i]);
    drain();

    // Two enqueues that name each other's slots, with launches on
    $display("[%0d] hazards: two enqueues naming each other's slots, launches on", cycle);
    hold_all = 1;
    filled.delete();
    for (int i = 0; i < SLOTS - 2; i++) filled.push_back(enqueue_plain());
    wait_replies();
    foreach (filled[i]) wait_launched(filled[i], 20000);
    free_list.delete();
    for (int s = 0; s < SLOTS; s++) if (model.slot_instance[s] == null) free_list.push_back(s);
    if (free_list.size() != 2) fail($sformatf("%0d slots free after filling all but two", free_list.size()));
    first_pair[0] = enqueue(free_list, 0);
    first_pair[1] = enqueue(free_list, 0);
    wait_replies();
    if (first_pair[0].status != ST_OK || first_pair[1].status != ST_OK)
      fail($sformatf("pair answered with status %0d and %0d", first_pair[0].status, first_pair[1].status));
    wait_launched(first_pair[0], 200);
    step(200);
    if (first_pair[1].launched) fail("second enqueue of the pair launched before the first completed");
    complete(first_pair[0]);
    wait_launched(first_pair[1], 200);
    $display("[%0d] first of the pair launched in cycle %0d, completed in cycle %0d, second launched in cycle %0d", cycle,
             first_pair[0].launch_cycle, first_pair[0].completion_cycle, first_pair[1].launch_cycle);
    finish_tasks();

    // Full pool under a pending predecessor
    $display("[%0d] hazards: pool runs dry under a launched task", cycle);
    hold_all = 1;
    root = enqueue_plain(0);
    wait_launched(root);
    names.delete();
    for (int n = 0; n < 8; n++) names.push_back(root.slot);
    successors.delete();
    for (int i = 0; i < 500; i++) successors.push_back(enqueue(names, 1));
    wait_replies();
    appends = 0;
    foreach (successors[i]) if (successors[i].status == ST_OK) appends += 8;

    // Let the last enqueues finish their appends, eight to one bank at one per 3 cycles for each
    step(50 + 24 * (CHECK_QUEUE_DEPTH + 1));
    model.settle();
    read_value(REG_FREE_POOL, pool);
    $display("[%0d] %0d appends to one task, FREE_POOL %0d", cycle, appends, pool);
    if (pool != 1024 - tgl_model::overflow_entries(appends))
      fail($sformatf("FREE_POOL reads %0d after %0d appends, expected %0d", pool, appends, 1024 - tgl_model::overflow_entries(appends)));

    // Add successors until FREE_POOL is below npred
    for (int i = 0; i < 64 && pool >= 8; i++) begin
      probe = enqueue(names, 1);
      wait_replies();
      if (probe.status != ST_OK) fail($sformatf("enqueue with npred 8 answered %0d while FREE_POOL read %0d", probe.status, pool));
      else appends += 8;
      successors.push_back(probe);
      step(20);
      model.settle();
      read_value(REG_FREE_POOL, pool);
      if (pool != 1024 - tgl_model::overflow_entries(appends))
        fail($sformatf("FREE_POOL reads %0d after %0d appends, expected %0d", pool, appends, 1024 - tgl_model::overflow_entries(appends)));
    end
    $display("[%0d] FREE_POOL %0d with %0d appends waiting", cycle, pool, appends);
    if (pool >= 8) fail("pool did not run dry");

    // Refuse npred one above FREE_POOL, take npred equal to it and a task without predecessors
    names.delete();
    for (int n = 0; n <= pool; n++) names.push_back(root.slot);
    probe = enqueue(names, 1);
    wait_replies();
    if (probe.status != ST_NO_POOL) fail($sformatf("npred %0d with FREE_POOL %0d answered %0d, expected NO_POOL", pool + 1, pool, probe.status));
    if (pool > 0) begin
      void'(names.pop_back());
      probe = enqueue(names, 1);
      wait_replies();
      if (probe.status != ST_OK) fail($sformatf("npred %0d with FREE_POOL %0d answered %0d, expected OK", pool, pool, probe.status));
      else appends += pool;
      successors.push_back(probe);
    end
    probe = enqueue_plain(1);
    wait_replies();
    if (probe.status != ST_OK) fail($sformatf("enqueue without predecessors answered %0d with the pool dry", probe.status));
    step(20);
    model.settle();
    expect_register(REG_FREE_POOL, 1024 - tgl_model::overflow_entries(appends), "FREE_POOL before the walk");

    // Complete the predecessor and expect every successor launched
    complete(root);
    foreach (successors[i]) if (successors[i].status == ST_OK) wait_launched(successors[i], 20000);
    last_launch = 0;
    foreach (successors[i]) if (successors[i].launch_cycle > last_launch) last_launch = successors[i].launch_cycle;
    $display("[%0d] %0d successors launched by cycle %0d, completion in cycle %0d", cycle, successors.size(), last_launch, root.completion_cycle);
    finish_tasks();
    expect_register(REG_FREE_POOL, 1024, "FREE_POOL after the walk");

    // One slot on both completion lanes
    $display("[%0d] hazards: one slot on both completion lanes", cycle);
    hold_all = 1;
    void'(register_write(REG_COMPLETION_ERRORS, 0));
    root = enqueue_plain(0);
    wait_launched(root);
    names.delete();
    names.push_back(root.slot);
    successors.delete();
    for (int i = 0; i < 9; i++) successors.push_back(enqueue(names, 1));
    wait_replies();
    step(50);
    model.settle();
    expect_register(REG_FREE_POOL, 1024 - tgl_model::overflow_entries(9), "FREE_POOL with nine successors");
    complete(root, root);
    foreach (successors[i]) wait_launched(successors[i], 500);
    step(50);
    model.settle();
    expect_register(REG_COMPLETION_ERRORS, 1, "COMPLETION_ERRORS after one slot on both lanes");
    expect_register(REG_FREE_POOL, 1024, "FREE_POOL after one slot on both lanes");
    finish_tasks();
    expect_register(REG_COMPLETION_ERRORS, 1, "COMPLETION_ERRORS after the successors completed");
    expect_register(REG_FREE_POOL, 1024, "FREE_POOL after the successors completed");

    // Guard removed before the descriptor is written
    $display("[%0d] hazards: new tasks launched while launches keep their bank busy", cycle);
    hold_all = 0;
    filled.delete();
    fill_slots(SLOTS, filled);
    foreach (filled[i]) filled[i].hold = filled[i].slot % 4 != 0;
    base_completions = model.accepted_completions;
    set_launch_enable(1);
    foreach (filled[i]) wait_launched(filled[i], 20000);
    for (int waited = 0; waited < 5000 && model.accepted_completions - base_completions < SLOTS / 4; waited++) step();
    step(100);
    model.settle();

    // Queue tasks in bank 0, the only bank with free slots, then stream urgent tasks into it while they launch
    hold_all = 1;
    set_launch_enable(0);
    bank_tasks.delete();
    for (int i = 0; i < 160; i++) bank_tasks.push_back(enqueue_plain(3));
    wait_replies();
    foreach (bank_tasks[i])
      if (bank_tasks[i].status != ST_OK || bank_tasks[i].slot % 4 != 0)
        fail($sformatf("background task %0d got status %0d slot %0d, expected a bank 0 slot", i, bank_tasks[i].status, bank_tasks[i].slot));
    base_launches = model.launches;
    void'(register_write(REG_CONTROL, 1));
    for (int waited = 0; waited < 200 && model.launches == base_launches; waited++) step();
    urgent.delete();
    for (int i = 0; i < 40; i++) begin
      urgent.push_back(enqueue_plain(0));
      step(3);
    end
    wait_replies();
    foreach (bank_tasks[i]) wait_launched(bank_tasks[i]);
    foreach (urgent[i]) wait_launched(urgent[i]);
    first_background = bank_tasks[0].launch_cycle;
    last_background = 0;
    foreach (bank_tasks[i]) begin
      if (bank_tasks[i].launch_cycle < first_background) first_background = bank_tasks[i].launch_cycle;
      if (bank_tasks[i].launch_cycle > last_background) last_background = bank_tasks[i].launch_cycle;
    end
    overlapped = 0;
    foreach (urgent[i]) if (urgent[i].slot % 4 == 0 && urgent[i].take_cycle > first_background && urgent[i].take_cycle < last_background) overlapped++;
    $display("[%0d] bank 0 launched from cycle %0d to %0d, %0d urgent tasks taken meanwhile, launched from cycle %0d to %0d", cycle,
             first_background, last_background, overlapped, urgent[0].launch_cycle, urgent[urgent.size() - 1].launch_cycle);
    if (overlapped == 0) fail("no urgent task enqueued into bank 0 while its launch stream ran");
    foreach (model.by_key[k]) model.by_key[k].hold = 0;
    finish_tasks();

    // Two appends to one head within three cycles
    foreach (head_counts[h]) begin
      $display("[%0d] hazards: two appends in consecutive cycles to a head with %0d successors", cycle, head_counts[h]);
      hold_all = 1;
      root = enqueue_plain(0);
      wait_launched(root);
      names.delete();
      names.push_back(root.slot);
      successors.delete();
      for (int i = 0; i < head_counts[h]; i++) successors.push_back(enqueue(names, 1));
      wait_replies();
      step(30);
      pair[0] = enqueue(names, 2);
      pair[1] = enqueue(names, 2);
      wait_replies();
      if (pair[1].take_cycle != pair[0].take_cycle + 1)
        $display("[%0d] note: the two appending enqueues were taken %0d cycles apart", cycle, pair[1].take_cycle - pair[0].take_cycle);
      successors.push_back(pair[0]);
      successors.push_back(pair[1]);
      step(50);
      model.settle();
      expect_register(REG_FREE_POOL, 1024 - tgl_model::overflow_entries(head_counts[h] + 2), "FREE_POOL after two racing appends");
      complete(root);
      foreach (successors[i]) wait_launched(successors[i], 500);
      finish_tasks();
      expect_register(REG_FREE_POOL, 1024, "FREE_POOL after two racing appends were walked");
    end

    // Completion meeting an append to its own head
    for (int extra = 0; extra <= 4; extra += 4)
      for (int offset = -2; offset <= 8; offset++) begin
        tgl_packet racer;
        $display("[%0d] hazards: completion %0d cycles after an enqueue naming it, %0d other successors", cycle, offset, extra);
        hold_all = 1;
        root = enqueue_plain(1);
        wait_launched(root);
        names.delete();
        names.push_back(root.slot);
        successors.delete();
        for (int i = 0; i < extra; i++) successors.push_back(enqueue(names, 2));
        wait_replies();
        step(20);
        if (offset >= 0) begin
          racer = enqueue(names, 0);
          step(offset);
          complete(root);
        end else begin
          complete(root);
          step(-offset);
          racer = enqueue(names, 0);
        end
        wait_replies();
        for (int waited = 0; waited < 200 && !root.completed; waited++) step();
        if (root.completion_cycle - racer.take_cycle != offset)
          fail($sformatf("completion taken in cycle %0d and enqueue in cycle %0d, intended offset %0d", root.completion_cycle,
                         racer.take_cycle, offset));
        wait_launched(racer, 500);
        foreach (successors[i]) wait_launched(successors[i], 500);
        finish_tasks();
      end
    expect_register(REG_FREE_POOL, 1024, "FREE_POOL after completions racing appends");

    // Chain return meeting a full-head append
    for (int offset = 0; offset <= 8; offset++) begin
      tgl_packet head_root;
      tgl_packet chain_root;
      tgl_packet racer;
      tgl_packet chain_successors[$];
      $display("[%0d] hazards: chain return and a full-head append %0d cycles apart", cycle, offset);
      hold_all = 1;
      head_root = enqueue_plain(0);
      chain_root = enqueue_plain(0);
      wait_launched(head_root);
      wait_launched(chain_root);
      names.delete();
      names.push_back(head_root.slot);
      successors.delete();
      for (int i = 0; i < 4; i++) successors.push_back(enqueue(names, 1));
      names.delete();
      names.push_back(chain_root.slot);
      for (int i = 0; i < 5; i++) chain_successors.push_back(enqueue(names, 1));
      wait_replies();
      step(50);
      model.settle();
      expect_register(REG_FREE_POOL, 1023, "FREE_POOL with one chain entry");
      complete(chain_root);
      step(offset);
      names.delete();
      names.push_back(head_root.slot);
      racer = enqueue(names, 1);
      successors.push_back(racer);
      wait_replies();
      for (int waited = 0; waited < 200 && !chain_root.completed; waited++) step();
      if (racer.take_cycle - chain_root.completion_cycle != offset)
        fail($sformatf("completion taken in cycle %0d and enqueue in cycle %0d, intended offset %0d", chain_root.completion_cycle,
                       racer.take_cycle, offset));
      foreach (chain_successors[i]) wait_launched(chain_successors[i], 500);
      step(50);
      model.settle();
      expect_register(REG_FREE_POOL, 1023, "FREE_POOL after the chain return and a full-head append");
      complete(head_root);
      foreach (successors[i]) wait_launched(successors[i], 500);
      finish_tasks();
      expect_register(REG_FREE_POOL, 1024, "FREE_POOL after both walks");
      expect_register(REG_FREE_SLOTS, SLOTS, "FREE_SLOTS after both walks");
    end
    drain();
  endtask

  // Resets in mid-traffic, at the minimum length and at random points
  task automatic run_reset();
    // Random inputs before the first reset, which starts at a random phase
    scramble_inputs = 1;
    #(period_ns * ($urandom % 100) / 100.0);
    rst_n = 1'b0;
    step(8);
    scramble_inputs = 0;
    step(1);
    #(period_ns * ($urandom % 100) / 100.0);
    rst_n = 1'b1;
    wait_ready();
    credit_delay_min = 1;
    credit_delay_max = 20;
    exec_delay_min = 5;
    exec_delay_max = 150;
    stat_ready_pct = 85;
    for (int round = 0; round < 5; round++) begin
      tgl_packet held_packet;
      int length = round == 0 ? 4 : random_range(4, 30);
      $display("[%0d] reset round %0d: traffic", cycle, round);
      random_traffic(random_range(300, 700), 80, 400);

      // Reset in mid-traffic; the dispatcher cancels its tasks and still pulses credit_return in reset
      $display("[%0d] reset for %0d cycles", cycle, length);
      send_queue.delete();
      fork
        apply_reset(length);
        begin
          step(3);
          extra_returns = 2;
        end
      join
      step(1);

      // Accesses waiting from the first cycle after reset ends
      held_packet = enqueue_plain();
      beat_valid.push_back(2'b01);
      beat_task.push_back(10'($urandom));
      if (round == 2) begin
        step(100);
        extra_returns = 2;
      end
      wait_ready();
      wait_replies();
      if (held_packet.take_cycle > ready_cycle + 1) fail("enqueue waiting through initialization not taken at once");
      wait_launched(held_packet);
      step(40);
      if (round == 2) begin
        expect_register(REG_CREDITS, CREDITS + 2, "CREDITS after two returns during initialization");
        $display("[%0d] second reset after the returns during initialization", cycle);
        apply_reset(4);
        step(1);
        wait_ready();
      end
      expect_register(REG_CREDITS, CREDITS, "CREDITS after reset");
      void'(register_read(REG_FREE_SLOTS));
      void'(register_read(REG_FREE_POOL));
      void'(register_read(REG_LAUNCHES));
      void'(register_read(REG_COMPLETION_ERRORS));
      wait_replies();
    end
    drain();
  endtask

  task automatic run_status();
    tgl_packet ordered[$];
    tgl_packet old_task;
    tgl_packet middle_task;
    tgl_packet new_task;
    tgl_packet p;
    start_block();
    if (idle_clocks) check_idle_clocks("after initialization");
    credit_delay_min = 2;
    credit_delay_max = 5;

    // Reset values, typed in from the register table
    $display("[%0d] status: reset values", cycle);
    expect_register(8'h00, 32'h7467_6C01, "ID");
    expect_register(8'h01, 32'h0000_0001, "CONTROL");
    expect_register(8'h02, 32'h0000_1000, "AGE_LIMIT");
    expect_register(8'h03, 1024, "FREE_SLOTS");
    expect_register(8'h04, 1024, "FREE_POOL");
    expect_register(8'h05, 16, "CREDITS");
    for (int a = 6; a <= 9; a++) expect_register(a, 0, $sformatf("register %0d", a));

    // Writes and reads back to back
    $display("[%0d] status: writes", cycle);
    void'(register_write(REG_CONTROL, 32'hffff_fffe));
    void'(register_read(REG_CONTROL));
    void'(register_write(REG_CONTROL, 32'hffff_ffff));
    void'(register_read(REG_CONTROL));
    void'(register_write(REG_AGE_LIMIT, 32'hffff_ffff));
    void'(register_read(REG_AGE_LIMIT));
    void'(register_write(REG_AGE_LIMIT, 32'h0123_4567));
    void'(register_read(REG_AGE_LIMIT));
    void'(register_write(REG_AGE_LIMIT, 32'h0));
    void'(register_read(REG_AGE_LIMIT));
    wait_replies();
    expect_register(REG_CONTROL, 1, "CONTROL after writes");

    // An enqueue and a FREE_SLOTS read right behind it
    void'(enqueue_plain());
    void'(register_read(REG_FREE_SLOTS));
    void'(register_read(REG_ENQUEUES));
    wait_replies();

    // Within one priority, tasks leave in the order they became ready
    $display("[%0d] status: order within a priority", cycle);
    set_launch_enable(0);
    for (int i = 0; i < 6; i++) begin
      ordered.push_back(enqueue_plain(2));
      wait_replies();
      step(30);
    end
    launch_log.delete();
    set_launch_enable(1);
    foreach (ordered[i]) wait_launched(ordered[i]);
    foreach (ordered[i]) if (launch_log[i] != ordered[i]) fail($sformatf("launch %0d out of order within priority 2", i));

    // Ageing: heads older than AGE_LIMIT go first, the oldest of them first
    $display("[%0d] status: ageing", cycle);
    void'(register_write(REG_AGE_LIMIT, 150));
    set_launch_enable(0);
    old_task = enqueue_plain(3);
    wait_replies();
    step(50);
    middle_task = enqueue_plain(2);
    wait_replies();
    step(300);
    new_task = enqueue_plain(0);
    wait_replies();
    step(30);
    launch_log.delete();
    set_launch_enable(1);
    wait_launched(new_task);
    wait_launched(old_task);
    wait_launched(middle_task);
    if (launch_log[0] != old_task || launch_log[1] != middle_task || launch_log[2] != new_task)
      fail("aged heads not launched oldest first ahead of priority 0");

    // Ageing off: priority alone
    void'(register_write(REG_AGE_LIMIT, 0));
    set_launch_enable(0);
    old_task = enqueue_plain(3);
    wait_replies();
    step(300);
    new_task = enqueue_plain(0);
    wait_replies();
    step(30);
    launch_log.delete();
    set_launch_enable(1);
    wait_launched(old_task);
    if (launch_log[0] != new_task) fail("priority 0 task not launched first with ageing off");

    // Counters during traffic, read often
    $display("[%0d] status: counters under traffic", cycle);
    void'(register_write(REG_AGE_LIMIT, 32'h1000));
    exec_delay_min = 5;
    exec_delay_max = 80;
    for (int i = 0; i < 1500; i++) begin
      step();
      if (i % 3 == 0) void'(register_read(random_range(0, 9)));
      else if (i % 7 == 0) void'(enqueue_plain());
      else if (i % 11 == 0 && recent.size() > 0 && recent[recent.size() - 1].replied) begin
        int names[$];
        names.push_back(recent[recent.size() - 1].slot);
        recent.push_back(enqueue(names));
      end else if (i % 5 == 0) recent.push_back(enqueue_plain());
      else if (i % 97 == 0) void'(register_write(REG_COMPLETION_ERRORS, 0));
      else if (i % 89 == 0 && send_queue.size() == 0 && model.pending.size() == 0) begin
        // Complete a slot that is free for sure: no enqueue is in flight to take it
        int slot = random_range(0, SLOTS - 1);
        if (model.slot_instance[slot] == null && model.launched_on[slot] == null) begin
          beat_valid.push_back(2'b01);
          beat_task.push_back(10'(slot));
        end
      end
    end
    drain();
    for (int a = 0; a <= REG_ENQUEUES; a++) void'(register_read(a));
    wait_replies();
    if (idle_clocks) check_idle_clocks("after traffic");
  endtask

  // Read a comma-separated list of macro indices
  function automatic void read_list(string text, ref int values[$]);
    int value = 0;
    bit digits = 0;
    for (int position = 0; position <= text.len(); position++) begin
      if (position < text.len() && text[position] >= "0" && text[position] <= "9") begin
        value = value * 10 + int'(text[position] - "0");
        digits = 1;
      end else begin
        if (digits) values.push_back(value);
        value = 0;
        digits = 0;
      end
    end
  endfunction

  // One memory test session from reset, expecting a fail in one macro or none (-1)
  // A session with a window must start and end inside it, because the macro models plant that session's bad bit by time.
  task automatic bist_session(int number, int expect_macro, int session_ns);
    bist_mode = 1'b1;
    rst_n = 1'b0;
    step(6);
    while (session_ns > 0 && $realtime / 1ns < real'(number) * real'(session_ns)) step();
    if (send_queue.size() == 0) void'(enqueue_plain());
    beat_valid.push_back(2'b11);
    beat_task.push_back($urandom);
    rst_n = 1'b1;
    $display("[%0d] memory test session %0d started%s", cycle, number,
             expect_macro >= 0 ? $sformatf(", expecting a fail in macro %0d", expect_macro) : " with good macros");
    for (int waited = 0; waited < 20000 && bist_done !== 1'b1; waited++) step();
    if (bist_done !== 1'b1) begin
      fail("bist_done did not rise within 20000 cycles");
      return;
    end
    $display("[%0d] bist_done after %0d cycles: fail %b, macro %0d", cycle, bist_done_cycle - reset_rise, bist_fail, bist_fail_macro);
    if (number == 0) figure("bist_cycles", $sformatf("%0d", bist_done_cycle - reset_rise));
    if (expect_macro >= 0) begin
      if (bist_fail !== 1'b1 || bist_fail_macro !== 5'(expect_macro))
        fail($sformatf("memory test reports fail %b macro %0d, expected fail 1 macro %0d", bist_fail, bist_fail_macro, expect_macro));
    end else if (bist_fail !== 1'b0 || bist_fail_macro !== 5'd0) begin
      fail($sformatf("memory test with good macros reports fail %b macro %0d", bist_fail, bist_fail_macro));
    end
    step(50);
    if (bist_done !== 1'b1) fail("bist_done did not stay high");
    if (session_ns > 0 && $realtime / 1ns >= real'(number + 1) * real'(session_ns))
      fail($sformatf("session %0d ran past the end of its %0d ns window", number, session_ns));
  endtask

  // Memory test sessions: the first with +bad_macro planted or none, then one for each macro of +bad_sessions
  task automatic run_bist(bit bad);
    int bad_macro = -1;
    int expect_macro = -1;
    int session_ns = 0;
    string session_list;
    int session_macros[$];
    void'($value$plusargs("bad_macro=%d", bad_macro));
    expect_macro = bad_macro;
    void'($value$plusargs("expect_macro=%d", expect_macro));
    if (bad && bad_macro < 0) begin
      fail("run bist_bad needs +bad_macro=N");
      return;
    end
    if ($value$plusargs("bad_sessions=%s", session_list)) begin
      read_list(session_list, session_macros);
      if (!$value$plusargs("session_ns=%d", session_ns) || session_ns <= 0 || session_macros.size() == 0) begin
        fail("+bad_sessions needs a list of macro indices and +session_ns=N");
        return;
      end
      if (bad) begin
        fail("+bad_sessions needs good macros in the first session, so it goes with run bist");
        return;
      end
    end
    bist_session(0, bad ? expect_macro : -1, session_ns);
    foreach (session_macros[i]) bist_session(i + 1, session_macros[i], session_ns);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall));
    if (stall != 0) lane1_pct = 15;
    void'($value$plusargs("verbose=%d", model.verbose));
    idle_clocks = $test$plusargs("idle_clocks");
    void'($urandom(seed));
    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    if (idle_clocks && test_name != "status") fail("+idle_clocks goes with run status");
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "random": run_random();
      "limits": run_limits();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "hazards": run_hazards();
      "reset": run_reset();
      "status": run_status();
      "bist": run_bist(0);
      "bist_bad": run_bist(1);
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    step(2);
    check_figures();
    $display("[%0d] run %s finished: %0d packets answered, %0d launches", cycle, test_name, model.packet_count, model.launches);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
