// Kurnool-TGL task launcher

module tgl
  import tgl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // enqueue and status ports
  input  logic enq_valid,
  output logic enq_ready,
  input  logic [255:0] enq_data,
  output logic stat_valid,
  input  logic stat_ready,
  output logic [63:0] stat_data,

  // launch, credit and completion ports
  output logic launch_valid,
  output logic [9:0] launch_task,
  output logic [9:0] launch_wgs,
  output logic [127:0] launch_desc,
  input  logic credit_return,
  input  logic [1:0] comp_valid,
  input  logic [19:0] comp_task,
  output logic comp_ready,

  // scan and memory test
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out,
  input  logic bist_mode,
  output logic bist_done,
  output logic bist_fail,
  output logic [4:0] bist_fail_macro
);

  logic reset_release;
  logic reset;

  // ingest to tracker
  logic task_valid;
  logic task_ready;
  logic [SLOT_BITS-1:0] task_slot;
  logic [3:0] task_npred;
  logic [MAX_PREDS-1:0][SLOT_BITS-1:0] task_pred;
  logic [1:0] task_priority;
  logic [9:0] task_wgs;
  logic [CHECK_QUEUE_DEPTH:0][MAX_PREDS-1:0] unchecked_valid;
  logic [CHECK_QUEUE_DEPTH:0][MAX_PREDS-1:0][SLOT_BITS-1:0] unchecked_name;
  logic init_done;
  logic [SLOT_BITS:0] pool_available;
  logic [LANES-1:0] slot_free_valid;
  logic [LANES-1:0][SLOT_BITS-1:0] slot_free_slot;
  logic [1:0] comp_error;

  // ingest to status
  logic request_valid;
  logic request_ready;
  logic [3:0] request_opcode;
  logic [15:0] request_tag;
  logic [3:0] request_status;
  logic [SLOT_BITS-1:0] request_slot;
  logic [7:0] request_address;
  logic [AGE_BITS-1:0] request_write_data;
  logic [SLOT_BITS:0] free_slots;

  // task table
  logic [BANKS-1:0] table_ready;
  logic table_write;
  logic [SLOT_BITS-1:0] table_write_slot;
  logic [127:0] table_write_data;
  logic table_read;
  logic [SLOT_BITS-1:0] table_read_slot;
  logic [BANKS-1:0][127:0] table_data;
  logic [BANKS-1:0] desc_done_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0] desc_done_slot;

  // tracker to launch
  logic [BANKS-1:0] ready_valid;
  logic [BANKS-1:0] ready_first;
  logic [BANKS-1:0][STAMP_BITS-1:0] ready_stamp;
  logic [BANKS-1:0][SLOT_BITS-1:0] ready_slot;
  logic [BANKS-1:0][1:0] ready_priority;
  logic [BANKS-1:0][9:0] ready_wgs;
  logic refill_valid;
  logic [SLOT_BITS-1:0] refill_slot;
  logic refill_ready;
  logic refill_rsp_valid;
  logic [SLOT_BITS-1:0] refill_rsp_slot;
  logic [1:0] refill_rsp_priority;
  logic [9:0] refill_rsp_wgs;
  logic launch_fire;
  logic [SLOT_BITS-1:0] launch_slot;

  // registers
  logic launch_enable;
  logic [AGE_BITS-1:0] age_limit;
  logic [CREDIT_BITS-1:0] credits;

  // memory test
  sp_test_t table_test;
  sp_test_t pool_test [2];
  rf_test_t counter_test;
  rf_test_t queue_test;
  logic [BANKS-1:0][127:0] table_test_data;
  logic [7:0][63:0] pool_test_data;
  logic [3:0][63:0] counter_test_data;
  logic [PRIORITIES-1:0][QUEUE_BITS-1:0] queue_test_data;
  logic [7:0][63:0] register_file_test_data;
  logic [3:0] bist_group_done;
  logic [3:0] bist_group_fail;
  logic [3:0][4:0] bist_group_macro;
  // verilator lint_off UNUSEDSIGNAL
  rf_test_t table_rf_unused;
  rf_test_t table_short_unused;
  rf_test_t pool_low_rf_unused;
  rf_test_t pool_low_short_unused;
  rf_test_t pool_high_rf_unused;
  rf_test_t pool_high_short_unused;
  sp_test_t register_file_sp_unused;
  // verilator lint_on UNUSEDSIGNAL

  // Synchronize the reset
  tgl_sync u_reset_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(reset_release)
  );

  assign reset = !reset_release;

  // Front end
  tgl_ingest u_ingest (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_data(enq_data),
    .init_done(init_done),
    .unchecked_valid(unchecked_valid),
    .unchecked_name(unchecked_name),
    .pool_available(pool_available),
    .task_valid(task_valid),
    .task_ready(task_ready),
    .task_slot(task_slot),
    .task_npred(task_npred),
    .task_pred(task_pred),
    .task_priority(task_priority),
    .task_wgs(task_wgs),
    .slot_free_valid(slot_free_valid),
    .slot_free_slot(slot_free_slot),
    .table_ready(table_ready),
    .table_write(table_write),
    .table_slot(table_write_slot),
    .table_data(table_write_data),
    .request_ready(request_ready),
    .request_valid(request_valid),
    .request_opcode(request_opcode),
    .request_tag(request_tag),
    .request_status(request_status),
    .request_slot(request_slot),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .free_slots(free_slots)
  );

  tgl_status u_status (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_opcode(request_opcode),
    .request_tag(request_tag),
    .request_status(request_status),
    .request_slot(request_slot),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .request_ready(request_ready),
    .stat_valid(stat_valid),
    .stat_ready(stat_ready),
    .stat_data(stat_data),
    .free_slots(free_slots),
    .free_pool(pool_available),
    .credits(credits),
    .comp_error(comp_error),
    .launch_done(launch_fire),
    .launch_enable(launch_enable),
    .age_limit(age_limit)
  );

  tgl_task_table u_task_table (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .write(table_write),
    .write_slot(table_write_slot),
    .write_data(table_write_data),
    .write_ready(table_ready),
    .read(table_read),
    .read_slot(table_read_slot),
    .read_data(table_data),
    .desc_done_valid(desc_done_valid),
    .desc_done_slot(desc_done_slot),
    .test(table_test),
    .test_read_data(table_test_data)
  );

  // Dependency tracker
  tgl_tracker u_tracker (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .comp_valid(comp_valid),
    .comp_task(comp_task),
    .comp_ready(comp_ready),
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
    .slot_free_valid(slot_free_valid),
    .slot_free_slot(slot_free_slot),
    .ready_valid(ready_valid),
    .ready_first(ready_first),
    .ready_stamp(ready_stamp),
    .ready_slot(ready_slot),
    .ready_priority(ready_priority),
    .ready_wgs(ready_wgs),
    .refill_valid(refill_valid),
    .refill_slot(refill_slot),
    .refill_ready(refill_ready),
    .refill_rsp_valid(refill_rsp_valid),
    .refill_rsp_slot(refill_rsp_slot),
    .refill_rsp_priority(refill_rsp_priority),
    .refill_rsp_wgs(refill_rsp_wgs),
    .launch_fire(launch_fire),
    .launch_slot(launch_slot),
    .init_done(init_done),
    .pool_available(pool_available),
    .comp_error(comp_error),
    .pool_test(pool_test),
    .pool_test_rdata(pool_test_data),
    .counter_test(counter_test),
    .counter_test_rdata(counter_test_data)
  );

  // Launch queues and arbiter
  tgl_launch u_launch (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .ready_valid(ready_valid),
    .ready_first(ready_first),
    .ready_stamp(ready_stamp),
    .ready_slot(ready_slot),
    .ready_priority(ready_priority),
    .ready_wgs(ready_wgs),
    .refill_valid(refill_valid),
    .refill_slot(refill_slot),
    .refill_ready(refill_ready),
    .refill_rsp_valid(refill_rsp_valid),
    .refill_rsp_slot(refill_rsp_slot),
    .refill_rsp_priority(refill_rsp_priority),
    .refill_rsp_wgs(refill_rsp_wgs),
    .launch_fire(launch_fire),
    .launch_slot(launch_slot),
    .table_read(table_read),
    .table_slot(table_read_slot),
    .table_data(table_data),
    .launch_valid(launch_valid),
    .launch_task(launch_task),
    .launch_wgs(launch_wgs),
    .launch_desc(launch_desc),
    .credit_return(credit_return),
    .launch_enable(launch_enable),
    .age_limit(age_limit),
    .credits(credits),
    .queue_test(queue_test),
    .queue_test_read_data(queue_test_data)
  );

  // Memory test controllers, one per macro group
  tgl_bist #(
    .WORDS(256),
    .MACROS(4),
    .BITS(128),
    .FIRST_INDEX(0)
  ) u_bist_table (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .sp_test(table_test),
    .rf_test(table_rf_unused),
    .rf_short_test(table_short_unused),
    .read_data(table_test_data),
    .done(bist_group_done[0]),
    .fail(bist_group_fail[0]),
    .fail_macro(bist_group_macro[0])
  );

  tgl_bist #(
    .WORDS(256),
    .MACROS(4),
    .BITS(64),
    .FIRST_INDEX(4)
  ) u_bist_pool_low (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .sp_test(pool_test[0]),
    .rf_test(pool_low_rf_unused),
    .rf_short_test(pool_low_short_unused),
    .read_data(pool_test_data[3:0]),
    .done(bist_group_done[1]),
    .fail(bist_group_fail[1]),
    .fail_macro(bist_group_macro[1])
  );

  tgl_bist #(
    .WORDS(256),
    .MACROS(4),
    .BITS(64),
    .FIRST_INDEX(8)
  ) u_bist_pool_high (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .sp_test(pool_test[1]),
    .rf_test(pool_high_rf_unused),
    .rf_short_test(pool_high_short_unused),
    .read_data(pool_test_data[7:4]),
    .done(bist_group_done[2]),
    .fail(bist_group_fail[2]),
    .fail_macro(bist_group_macro[2])
  );

  // Widen the queue words to the counter width
  for (genvar q = 0; q < PRIORITIES; q++) begin : g_queue_test
    assign register_file_test_data[q] = counter_test_data[q];
    assign register_file_test_data[PRIORITIES+q] = 64'(queue_test_data[q]);
  end

  tgl_bist #(
    .WORDS(64),
    .MACROS(8),
    .BITS(64),
    .FIRST_INDEX(12),
    .TWO_PORT(1'b1),
    .SHORT_MACROS(4),
    .SHORT_WORDS(QUEUE_DEPTH),
    .SHORT_BITS(QUEUE_BITS)
  ) u_bist_register_file (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .sp_test(register_file_sp_unused),
    .rf_test(counter_test),
    .rf_short_test(queue_test),
    .read_data(register_file_test_data),
    .done(bist_group_done[3]),
    .fail(bist_group_fail[3]),
    .fail_macro(bist_group_macro[3])
  );

  tgl_bist_result u_bist_result (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .done(bist_group_done),
    .fail(bist_group_fail),
    .fail_macro(bist_group_macro),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_macro(bist_fail_macro)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
