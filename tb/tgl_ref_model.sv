// Kurnool-TGL reference model

package tgl_ref_model;
  import tgl_pkg::*;

  // One packet on the enqueue port, and the task it carries
  class tgl_packet;
    static int next_key = 1;

    int seq;
    logic [255:0] data;
    logic [3:0] opcode;
    logic [15:0] tag;

    // Enqueue fields
    int key;
    logic [127:0] desc;
    int npred;
    logic [9:0] pred [MAX_PREDS];
    logic [1:0] priority_level;
    logic [9:0] wgs;

    // Register fields
    logic [7:0] address;
    logic [31:0] write_value;

    // Progress at the ports
    longint take_cycle = -1;
    longint reply_cycle = -1;
    logic [63:0] reply_data;
    bit taken;
    bit replied;
    bit cancelled;
    logic [3:0] status;
    int slot = -1;
    bit launched;
    longint launch_cycle = -1;
    int launch_slot = -1;
    bit completed;
    longint completion_cycle = -1;
    bit hold;

    // Dependency bookkeeping
    tgl_packet waits_on[$];
    tgl_packet successor_list[$];
    int appends_certain;
    int appends_maybe;

    // Credit count seen at the pins while a CREDITS read is in flight
    int credit_min;
    int credit_max;

    function void build_enqueue(int count, int names[$], int level, int workgroups);
      logic [255:0] d;
      for (int i = 0; i < 8; i++) d[32*i +: 32] = $urandom;
      key = next_key;
      next_key++;
      d[31:0] = key;
      opcode = OP_ENQUEUE;
      tag = d[239:224];
      npred = count;
      for (int i = 0; i < MAX_PREDS; i++) begin
        if (i < names.size()) d[128 + 10*i +: 10] = names[i];
        pred[i] = d[128 + 10*i +: 10];
      end
      d[211:208] = count;
      d[213:212] = level;
      d[223:214] = workgroups;
      d[243:240] = opcode;
      desc = d[127:0];
      priority_level = level;
      wgs = workgroups;
      data = d;
    endfunction

    function void build_register(logic [3:0] op, logic [7:0] register_address, logic [31:0] value);
      logic [255:0] d;
      for (int i = 0; i < 8; i++) d[32*i +: 32] = $urandom;
      opcode = op;
      tag = d[239:224];
      address = register_address;
      write_value = value;
      d[31:0] = value;
      d[71:64] = register_address;
      d[243:240] = op;
      data = d;
    endfunction

    // Take any opcode, for the bad-opcode cases
    function void build_raw(logic [3:0] op);
      build_register(op, $urandom, $urandom);
      data[211:208] = $urandom;
    endfunction
  endclass

  class tgl_model;
    longint cycle;
    int errors;
    int verbose;

    tgl_packet pending[$];
    tgl_packet by_key[int];
    tgl_packet slot_instance[SLOTS];
    tgl_packet launched_on[SLOTS];
    tgl_packet unsettled[$];
    int packet_count;

    // Registers
    bit launch_enable;
    logic [25:0] age_limit;
    int packet_errors;
    int enqueues;

    // Timed events at the pins
    longint launch_cycles[$];
    tgl_packet launch_reads[$];
    logic [31:0] launch_read_values[$];
    longint completion_error_cycles[$];
    longint errors_clear_take;
    longint errors_clear_reply;
    longint enable_off_from;
    int credits;
    longint last_credit_event;
    int launches;
    int completion_errors;
    int accepted_completions;

    function new();
      reset(0);
    endfunction

    function void mismatch(string text);
      errors++;
      $display("BENCH FAIL: cycle %0d: %s", cycle, text);
      $error("model mismatch");
    endfunction

    function void reset(longint now);
      foreach (pending[i]) pending[i].cancelled = 1;
      foreach (by_key[k]) if (!by_key[k].launched) by_key[k].cancelled = 1;
      pending.delete();
      unsettled.delete();
      for (int s = 0; s < SLOTS; s++) begin
        slot_instance[s] = null;
        launched_on[s] = null;
      end
      launch_enable = 1;
      age_limit = AGE_LIMIT_RESET[25:0];
      packet_errors = 0;
      enqueues = 0;
      launches = 0;
      launch_cycles.delete();
      launch_reads.delete();
      launch_read_values.delete();
      completion_error_cycles.delete();
      errors_clear_take = now;
      errors_clear_reply = now;
      enable_off_from = -1;
      credits = CREDITS;
      last_credit_event = now;
      packet_count = 0;
      completion_errors = 0;
      accepted_completions = 0;
    endfunction

    // Walk ends are not seen at the ports, so after an idle period every completing slot is taken as free
    function void settle();
      for (int s = 0; s < SLOTS; s++)
        if (slot_instance[s] != null && slot_instance[s].completed) slot_instance[s] = null;
      unsettled.delete();
    endfunction

    static function int overflow_entries(int appends);
      return appends > 4 ? (appends + 3) / 4 - 1 : 0;
    endfunction

    // Walk order of a list: the head entry first, then the overflow entries from the newest
    // Only the head can be partly filled, and a full head moves its four successors to a new overflow entry.
    function void walk_order(tgl_packet p, ref tgl_packet order[$]);
      int count = p.successor_list.size();
      int head_start = count > 0 ? ((count - 1) / 4) * 4 : 0;
      order.delete();
      for (int i = head_start; i < count; i++) order.push_back(p.successor_list[i]);
      for (int start = head_start - 4; start >= 0; start -= 4)
        for (int i = start; i < start + 4; i++) order.push_back(p.successor_list[i]);
    endfunction

    function int free_slots_low();
      int count = 0;
      for (int s = 0; s < SLOTS; s++) if (slot_instance[s] == null) count++;
      return count;
    endfunction

    function int free_slots_high();
      int count = 0;
      for (int s = 0; s < SLOTS; s++)
        if (slot_instance[s] == null || slot_instance[s].completed) count++;
      return count;
    endfunction

    function int pool_high();
      int used = 0;
      for (int s = 0; s < SLOTS; s++)
        if (slot_instance[s] != null && !slot_instance[s].completed)
          used += overflow_entries(slot_instance[s].appends_certain);
      return SLOTS - used;
    endfunction

    function int pool_low();
      int used = 0;
      for (int s = 0; s < SLOTS; s++)
        if (slot_instance[s] != null)
          used += overflow_entries(slot_instance[s].appends_certain + slot_instance[s].appends_maybe);
      foreach (unsettled[i]) used += unsettled[i].npred;
      return used > SLOTS ? 0 : SLOTS - used;
    endfunction

    function int live_tasks();
      int count = 0;
      for (int s = 0; s < SLOTS; s++)
        if (slot_instance[s] != null && !slot_instance[s].completed) count++;
      return count;
    endfunction

    // Packet taken on the enqueue port
    function void take(tgl_packet p, longint now);
      p.taken = 1;
      p.take_cycle = now;
      p.seq = packet_count;
      packet_count++;
      p.credit_min = credits;
      p.credit_max = credits;
      pending.push_back(p);
      if (p.opcode == OP_ENQUEUE) by_key[p.key] = p;
    endfunction

    // Track the pin credit count for CREDITS reads in flight
    function void track_credits();
      foreach (pending[i]) begin
        if (credits < pending[i].credit_min) pending[i].credit_min = credits;
        if (credits > pending[i].credit_max) pending[i].credit_max = credits;
      end
    endfunction

    function int count_between(ref longint events[$], input longint first, input longint last);
      int count = 0;
      foreach (events[i]) if (events[i] >= first && events[i] <= last) count++;
      return count;
    endfunction

    function void expect_range(string name, longint value, longint low, longint high);
      if (value < low || value > high)
        mismatch($sformatf("%s read %0d, expected %0d to %0d", name, value, low, high));
    endfunction

    // Register read value against the model, exact where the ports were idle
    function void check_read(tgl_packet p, logic [31:0] value);
      case (p.address)
        REG_ID: expect_range("ID", value, ID_VALUE, ID_VALUE);
        REG_CONTROL: expect_range("CONTROL", value, launch_enable, launch_enable);
        REG_AGE_LIMIT: expect_range("AGE_LIMIT", value, age_limit, age_limit);
        REG_FREE_SLOTS: expect_range("FREE_SLOTS", value, free_slots_low(), free_slots_high());
        REG_FREE_POOL: expect_range("FREE_POOL", value, pool_low(), pool_high());
        REG_CREDITS: begin
          if (last_credit_event < p.take_cycle - 8 && p.credit_min == p.credit_max)
            expect_range("CREDITS", value, p.credit_min, p.credit_min);
          else
            expect_range("CREDITS", value, p.credit_min - 5, p.credit_max);
        end
        REG_COMPLETION_ERRORS: expect_range("COMPLETION_ERRORS", value,
            count_between(completion_error_cycles, errors_clear_reply + 1, p.take_cycle - 3),
            count_between(completion_error_cycles, errors_clear_take - 3, cycle));
        REG_PACKET_ERRORS: expect_range("PACKET_ERRORS", value, packet_errors, packet_errors);
        REG_LAUNCHES: begin
          launch_reads.push_back(p);
          launch_read_values.push_back(value);
        end
        REG_ENQUEUES: expect_range("ENQUEUES", value, enqueues, enqueues);
        default: mismatch("read of an unknown register answered OK");
      endcase
    endfunction

    // Reply taken on the status port, checked against the oldest packet
    function void reply(logic [63:0] data, longint now);
      tgl_packet p;
      logic [3:0] status;
      int slot;
      if (pending.size() == 0) begin
        mismatch($sformatf("reply %h with no packet outstanding", data));
        return;
      end
      p = pending.pop_front();
      p.replied = 1;
      p.reply_cycle = now;
      p.reply_data = data;
      status = data[23:20];
      slot = data[33:24];
      if (verbose > 1)
        $display("[%0d] reply seq %0d tag %h opcode %0d status %0d slot %0d", now, p.seq, data[15:0], data[19:16], status, slot);
      if (data[15:0] !== p.tag || data[19:16] !== p.opcode)
        mismatch($sformatf("reply of packet %0d has tag %h opcode %h, expected tag %h opcode %h",
                           p.seq, data[15:0], data[19:16], p.tag, p.opcode));
      p.status = status;
      if (p.opcode == OP_READ && status == ST_OK) begin
        if (data[31:24] !== 0)
          mismatch($sformatf("read reply %h has bits 31:24 set", data));
      end else if (data[63:34] !== 0 || (status != ST_OK || p.opcode != OP_ENQUEUE) && slot != 0) begin
        mismatch($sformatf("reply %h of packet %0d has stray bits", data, p.seq));
      end

      case (p.opcode)
        OP_ENQUEUE: judge_enqueue(p, status, slot);
        OP_WRITE: judge_write(p, status);
        OP_READ: begin
          if (p.address > REG_ENQUEUES) begin
            if (status != ST_BAD_ADDRESS) mismatch($sformatf("read of address %h gave status %0d", p.address, status));
          end else if (status != ST_OK) begin
            mismatch($sformatf("read of address %h gave status %0d", p.address, status));
          end else begin
            check_read(p, data[63:32]);
          end
        end
        default: if (status != ST_BAD_OPCODE) mismatch($sformatf("opcode %0d gave status %0d", p.opcode, status));
      endcase
      if (status != ST_OK) packet_errors++;
    endfunction

    function void judge_write(tgl_packet p, logic [3:0] status);
      bit writable;
      writable = p.address inside {REG_CONTROL, REG_AGE_LIMIT, REG_COMPLETION_ERRORS, REG_PACKET_ERRORS};
      if (status != (writable ? ST_OK : ST_BAD_ADDRESS)) begin
        mismatch($sformatf("write to address %h gave status %0d", p.address, status));
        return;
      end
      if (!writable) return;
      case (p.address)
        REG_CONTROL: begin
          if (launch_enable && !p.write_value[0]) enable_off_from = p.reply_cycle + 4;
          if (p.write_value[0]) enable_off_from = -1;
          launch_enable = p.write_value[0];
        end
        REG_AGE_LIMIT: age_limit = p.write_value[25:0];
        REG_COMPLETION_ERRORS: begin
          errors_clear_take = p.take_cycle;
          errors_clear_reply = p.reply_cycle;
        end
        REG_PACKET_ERRORS: packet_errors = 0;
        default: ;
      endcase
    endfunction

    function void judge_enqueue(tgl_packet p, logic [3:0] status, int slot);
      int free_low;
      int free_high;
      if (p.npred > MAX_PREDS) begin
        if (status != ST_BAD_NPRED) mismatch($sformatf("enqueue %0d with npred %0d gave status %0d", p.seq, p.npred, status));
        check_not_launched(p);
        return;
      end
      free_low = free_slots_low();
      free_high = free_slots_high();
      case (status)
        ST_NO_SLOT: if (free_low != 0) mismatch($sformatf("NO_SLOT for packet %0d with %0d slots free", p.seq, free_low));
        ST_NO_POOL: begin
          if (free_high == 0) mismatch($sformatf("NO_POOL for packet %0d while no slot can be free", p.seq));
          if (pool_low() >= p.npred)
            mismatch($sformatf("NO_POOL for packet %0d with npred %0d while at least %0d entries are free", p.seq, p.npred, pool_low()));
        end
        ST_OK: begin
          if (free_high == 0) mismatch($sformatf("packet %0d allocated a slot while none can be free", p.seq));
          if (pool_high() < p.npred)
            mismatch($sformatf("packet %0d accepted with npred %0d while at most %0d entries are free", p.seq, p.npred, pool_high()));
        end
        default: mismatch($sformatf("enqueue %0d gave status %0d", p.seq, status));
      endcase
      if (status != ST_OK) begin
        check_not_launched(p);
        return;
      end
      allocate(p, slot);
    endfunction

    function void check_not_launched(tgl_packet p);
      if (p.launched) mismatch($sformatf("packet %0d was launched but answered with an error", p.seq));
    endfunction

    function void allocate(tgl_packet p, int slot);
      tgl_packet old;
      old = slot_instance[slot];
      if (old != null && !old.completed)
        mismatch($sformatf("packet %0d allocated slot %0d, held by packet %0d", p.seq, slot, old.seq));
      p.slot = slot;
      enqueues++;

      // Names an earlier enqueue may still append to this slot
      foreach (unsettled[i])
        for (int n = 0; n < unsettled[i].npred; n++)
          if (unsettled[i].pred[n] == slot) p.appends_maybe++;

      // Real predecessors and appends of this enqueue
      for (int n = 0; n < p.npred; n++) begin
        tgl_packet named;
        if (p.pred[n] == slot) continue;
        named = slot_instance[p.pred[n]];
        if (named == null) continue;
        if (!named.completed || named.completion_cycle >= p.take_cycle) p.waits_on.push_back(named);
        if (!named.completed) begin
          named.appends_certain++;
          named.successor_list.push_back(p);
        end else begin
          named.appends_maybe++;
        end
      end
      // Keep the enqueues that may still append
      // The handoff register, the check queue and the engine hold up to CHECK_QUEUE_DEPTH + 2 of them, and the
      // reservations of the one before are counted back a cycle after its last append.
      if (p.npred > 0) begin
        unsettled.push_back(p);
        if (unsettled.size() > CHECK_QUEUE_DEPTH + 3) void'(unsettled.pop_front());
      end
      slot_instance[slot] = p;

      if (p.launched) begin
        if (p.launch_slot != slot)
          mismatch($sformatf("packet %0d launched on slot %0d but was allocated slot %0d", p.seq, p.launch_slot, slot));
        check_predecessors(p);
      end
    endfunction

    function void check_predecessors(tgl_packet p);
      foreach (p.waits_on[i]) begin
        tgl_packet q = p.waits_on[i];
        if (!q.completed || q.completion_cycle >= p.launch_cycle)
          mismatch($sformatf("packet %0d (slot %0d) launched in cycle %0d before its predecessor packet %0d (slot %0d) completed",
                             p.seq, p.slot, p.launch_cycle, q.seq, q.slot));
      end
    endfunction

    // Launch seen at the pins
    function tgl_packet launch(int slot, logic [9:0] workgroups, logic [127:0] descriptor, longint now);
      tgl_packet p;
      int key = descriptor[31:0];
      if (credits < 1) mismatch($sformatf("launch of slot %0d without a credit", slot));
      credits--;
      last_credit_event = now;
      if (enable_off_from >= 0 && now >= enable_off_from && !enable_pending(now))
        mismatch($sformatf("launch of slot %0d while launch_enable is 0", slot));
      launches++;
      launch_cycles.push_back(now);
      if (!by_key.exists(key)) begin
        mismatch($sformatf("launch of slot %0d with an unknown descriptor %h", slot, descriptor));
        return null;
      end
      p = by_key[key];
      if (verbose > 1) $display("[%0d] launch seq %0d slot %0d", now, p.seq, slot);
      if (p.cancelled) mismatch($sformatf("launch of packet %0d, enqueued before a reset", p.seq));
      if (p.launched) mismatch($sformatf("packet %0d launched twice", p.seq));
      if (descriptor !== p.desc || workgroups !== p.wgs)
        mismatch($sformatf("launch of packet %0d carries descriptor %h wgs %0d, expected %h wgs %0d",
                           p.seq, descriptor, workgroups, p.desc, p.wgs));
      if (launched_on[slot] != null)
        mismatch($sformatf("launch on slot %0d while packet %0d on it is still running", slot, launched_on[slot].seq));
      p.launched = 1;
      p.launch_cycle = now;
      p.launch_slot = slot;
      launched_on[slot] = p;
      if (p.replied) begin
        if (p.status != ST_OK) mismatch($sformatf("packet %0d launched after an error reply", p.seq));
        else if (p.slot != slot) mismatch($sformatf("packet %0d launched on slot %0d, allocated %0d", p.seq, slot, p.slot));
        check_predecessors(p);
      end
      return p;
    endfunction

    // A CONTROL write setting launch_enable may already have taken effect
    function bit enable_pending(longint now);
      foreach (pending[i])
        if (pending[i].opcode == OP_WRITE && pending[i].address == REG_CONTROL && pending[i].write_value[0]) return 1;
      return 0;
    endfunction

    // A read of LAUNCHES can count launches that reach the pins a few cycles after its reply
    function void tick();
      while (launch_reads.size() > 0 && launch_reads[0].reply_cycle + 5 <= cycle) begin
        tgl_packet p = launch_reads.pop_front();
        logic [31:0] value = launch_read_values.pop_front();
        expect_range("LAUNCHES", value, count_between(launch_cycles, 0, p.take_cycle - 2),
                     count_between(launch_cycles, 0, p.reply_cycle + 5));
      end
      track_credits();
    endfunction

    function void credit_return(longint now);
      credits++;
      last_credit_event = now;
    endfunction

    // Completion lanes taken at the pins
    function void completion(logic [1:0] valid, logic [19:0] slots, longint now);
      for (int lane = 0; lane < 2; lane++) begin
        int slot = slots[10*lane +: 10];
        tgl_packet p;
        if (!valid[lane]) continue;
        if (lane == 1 && valid[0] && slots[9:0] == slots[19:10]) begin
          completion_errors++;
          completion_error_cycles.push_back(now);
          continue;
        end
        p = launched_on[slot];
        if (p == null) begin
          completion_errors++;
          completion_error_cycles.push_back(now);
          continue;
        end
        launched_on[slot] = null;
        p.completed = 1;
        p.completion_cycle = now;
        accepted_completions++;
      end
    endfunction

    // End of run: every accepted enqueue launched exactly once
    function void check_drained();
      int missing = 0;
      foreach (by_key[k]) begin
        tgl_packet p = by_key[k];
        if (p.cancelled || !p.replied || p.status != ST_OK) continue;
        if (!p.launched) begin
          missing++;
          if (missing <= 5) $display("packet %0d (slot %0d) was never launched", p.seq, p.slot);
        end
      end
      if (missing > 0) mismatch($sformatf("%0d accepted tasks were never launched", missing));
      if (pending.size() != 0) mismatch($sformatf("%0d packets were never answered", pending.size()));
    endfunction
  endclass

endpackage
