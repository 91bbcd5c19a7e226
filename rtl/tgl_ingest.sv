// Enqueue port and packet decode

module tgl_ingest
  import tgl_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic bist_mode,

  // enqueue port
  input  logic enq_valid,
  output logic enq_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] enq_data,
  // verilator lint_on UNUSEDSIGNAL

  // tracker
  input  logic init_done,
  input  logic [CHECK_QUEUE_DEPTH:0][MAX_PREDS-1:0] unchecked_valid,
  input  logic [CHECK_QUEUE_DEPTH:0][MAX_PREDS-1:0][SLOT_BITS-1:0] unchecked_name,
  input  logic [SLOT_BITS:0] pool_available,
  output logic task_valid,
  input  logic task_ready,
  output logic [SLOT_BITS-1:0] task_slot,
  output logic [3:0] task_npred,
  output logic [MAX_PREDS-1:0][SLOT_BITS-1:0] task_pred,
  output logic [1:0] task_priority,
  output logic [9:0] task_wgs,
  input  logic [LANES-1:0] slot_free_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0] slot_free_slot,

  // task table
  input  logic [BANKS-1:0] table_ready,
  output logic table_write,
  output logic [SLOT_BITS-1:0] table_slot,
  output logic [127:0] table_data,

  // status
  input  logic request_ready,
  output logic request_valid,
  output logic [3:0] request_opcode,
  output logic [15:0] request_tag,
  output logic [3:0] request_status,
  output logic [SLOT_BITS-1:0] request_slot,
  output logic [7:0] request_address,
  output logic [AGE_BITS-1:0] request_write_data,
  output logic [SLOT_BITS:0] free_slots
);

  enqueue_packet_t pin_packet;
  enqueue_packet_t main_packet;
  enqueue_packet_t skid_packet;
  logic beat;
  logic main_valid;
  logic skid_valid;
  logic main_load;
  logic main_clock;
  logic skid_clock;
  logic advance;

  logic is_enqueue;
  logic is_register;
  logic bad_npred;
  logic has_pred;
  logic wait_slot;
  logic stall;
  logic allocate;
  logic [3:0] status;
  logic [SLOT_BITS:0] pool_needed;

  logic entry_valid;
  logic entry_has_pred;
  logic [SLOT_BITS-1:0] entry_slot;
  logic [1:0] entry_priority;
  logic [9:0] entry_wgs;
  logic [127:0] entry_descriptor;
  logic entry_fire;
  logic entry_free;
  logic entry_clock;
  logic [3:0] names_count;
  logic [MAX_PREDS-1:0][SLOT_BITS-1:0] names;
  logic names_clock;
  logic [NAME_SETS-1:0][MAX_PREDS-1:0] names_valid;
  logic [NAME_SETS-1:0][MAX_PREDS-1:0][SLOT_BITS-1:0] names_held;

  logic slot_available;
  logic [SLOT_BITS-1:0] free_slot;

  // Capture the pins
  assign pin_packet = enq_data[$bits(enqueue_packet_t)-1:0];
  assign beat = enq_valid && enq_ready;
  assign main_load = !main_valid || advance;

  tgl_clock_gate u_cg_main (
    .clk(clk),
    .enable((main_load && (skid_valid || beat)) || reset),
    .test_enable(scan_en),
    .gated_clock(main_clock)
  );

  always_ff @(posedge main_clock) begin
    main_packet <= skid_valid ? skid_packet : pin_packet;
  end

  tgl_clock_gate u_cg_skid (
    .clk(clk),
    .enable(!main_load && beat),
    .test_enable(scan_en),
    .gated_clock(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_packet <= pin_packet;
  end

  // Keep one beat of skid room behind the registered ready
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      enq_ready <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid || beat;
        skid_valid <= 1'b0;
      end else if (beat) begin
        skid_valid <= 1'b1;
      end
      enq_ready <= init_done && !bist_mode && !(!main_load && (skid_valid || beat));
    end
  end

  // Decode
  assign is_enqueue = main_packet.opcode == OP_ENQUEUE;
  assign is_register = main_packet.opcode == OP_WRITE || main_packet.opcode == OP_READ;
  assign bad_npred = main_packet.npred > 4'(MAX_PREDS);
  assign has_pred = main_packet.npred != 4'd0;

  // Count the handoff register's reservation, which the tracker takes only when the task is handed off
  assign pool_needed = (SLOT_BITS+1)'(main_packet.npred) + (SLOT_BITS+1)'(entry_valid && entry_has_pred ? names_count : 4'd0);

  always_comb begin
    status = ST_OK;
    wait_slot = 1'b0;
    allocate = 1'b0;
    if (!is_enqueue && !is_register) begin
      status = ST_BAD_OPCODE;
    end else if (is_enqueue) begin
      if (bad_npred) begin
        status = ST_BAD_NPRED;
      end else if (free_slots == '0) begin
        status = ST_NO_SLOT;
      end else if (pool_needed > pool_available) begin
        status = ST_NO_POOL;
      end else if (!slot_available) begin
        wait_slot = 1'b1;
      end else begin
        allocate = 1'b1;
      end
    end
  end

  // Advance when the reply has room and the handoff register frees
  assign entry_free = !entry_valid || entry_fire;
  assign stall = wait_slot;
  assign advance = main_valid && request_ready && entry_free && !stall;

  assign request_valid = advance;
  assign request_opcode = main_packet.opcode;
  assign request_tag = main_packet.tag;
  assign request_status = status;
  assign request_slot = allocate ? free_slot : '0;
  assign request_address = main_packet.descriptor[71:64];
  assign request_write_data = main_packet.descriptor[AGE_BITS-1:0];

  // Allocate a slot
  tgl_allocator u_allocator (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .take(advance && allocate),
    .available(slot_available),
    .slot(free_slot),
    .free_slots(free_slots),
    .bank_open(table_ready),
    .names_valid(names_valid),
    .names(names_held),
    .free_valid(slot_free_valid),
    .free_slot(slot_free_slot)
  );

  // Hold the task for the tracker and the task table
  tgl_clock_gate u_cg_entry (
    .clk(clk),
    .enable(advance && allocate),
    .test_enable(scan_en),
    .gated_clock(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_has_pred <= has_pred;
    entry_slot <= free_slot;
    entry_priority <= main_packet.task_priority;
    entry_wgs <= main_packet.wgs;
    entry_descriptor <= main_packet.descriptor;
  end

  // Keep the names until the next enqueue with predecessors
  tgl_clock_gate u_cg_names (
    .clk(clk),
    .enable((advance && allocate && has_pred) || reset),
    .test_enable(scan_en),
    .gated_clock(names_clock)
  );

  always_ff @(posedge names_clock) begin
    if (reset) begin
      names_count <= 4'd0;
      names <= '0;
    end else begin
      names_count <= main_packet.npred;
      names <= main_packet.pred;
    end
  end

  // Collect the names still to be checked, the handoff register's first
  always_comb begin
    for (int i = 0; i < MAX_PREDS; i++) begin
      names_valid[0][i] = entry_valid && entry_has_pred && (4'(i) < names_count);
      names_held[0][i] = names[i];
    end
    names_valid[NAME_SETS-1:1] = unchecked_valid;
    names_held[NAME_SETS-1:1] = unchecked_name;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else if (advance && allocate) begin
      entry_valid <= 1'b1;
    end else if (entry_fire) begin
      entry_valid <= 1'b0;
    end
  end

  assign task_valid = entry_valid && table_ready[entry_slot[1:0]];
  assign entry_fire = task_valid && task_ready;
  assign task_slot = entry_slot;
  assign task_npred = entry_has_pred ? names_count : 4'd0;
  assign task_pred = names;
  assign task_priority = entry_priority;
  assign task_wgs = entry_wgs;

  assign table_write = entry_fire;
  assign table_slot = entry_slot;
  assign table_data = entry_descriptor;

endmodule
