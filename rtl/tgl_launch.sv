// Launch queues, ready bitmap and arbiter

module tgl_launch
  import tgl_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic bist_mode,

  // ready tasks from the tracker
  input  logic [BANKS-1:0] ready_valid,
  input  logic [BANKS-1:0] ready_first,
  input  logic [BANKS-1:0][STAMP_BITS-1:0] ready_stamp,
  input  logic [BANKS-1:0][SLOT_BITS-1:0] ready_slot,
  input  logic [BANKS-1:0][1:0] ready_priority,
  input  logic [BANKS-1:0][9:0] ready_wgs,

  // counter word reads for the refill
  output logic refill_valid,
  output logic [SLOT_BITS-1:0] refill_slot,
  input  logic refill_ready,
  input  logic refill_rsp_valid,
  input  logic [SLOT_BITS-1:0] refill_rsp_slot,
  input  logic [1:0] refill_rsp_priority,
  input  logic [9:0] refill_rsp_wgs,

  // launched slot to the tracker
  output logic launch_fire,
  output logic [SLOT_BITS-1:0] launch_slot,

  // task table
  output logic table_read,
  output logic [SLOT_BITS-1:0] table_slot,
  input  logic [BANKS-1:0][127:0] table_data,

  // launch and credit ports
  output logic launch_valid,
  output logic [SLOT_BITS-1:0] launch_task,
  output logic [9:0] launch_wgs,
  output logic [127:0] launch_desc,
  input  logic credit_return,

  // registers
  input  logic launch_enable,
  input  logic [AGE_BITS-1:0] age_limit,
  output logic [CREDIT_BITS-1:0] credits,

  // memory test
  input  rf_test_t queue_test,
  output logic [PRIORITIES-1:0][QUEUE_BITS-1:0] queue_test_read_data
);

  logic [AGE_BITS-1:0] age;
  logic [PRIORITIES-1:0] head_valid;
  queue_entry_t [PRIORITIES-1:0] head;
  logic [PRIORITIES-1:0][AGE_BITS-1:0] waited;
  logic [PRIORITIES-1:0] pop;
  logic pop_allowed;
  logic [PRIORITIES-1:0] full;
  logic [PRIORITIES-1:0][BANKS-1:0] ready_taken;
  logic [PRIORITIES-1:0] refill_taken;
  logic [BANKS-1:0] ready_placed;
  logic [BANKS-1:0] park_valid;
  logic [BANKS-1:0][7:0] park_row;
  logic [SLOTS/16-1:0][15:0] pending;
  logic clear_valid;
  logic [SLOT_BITS-1:0] clear_slot;
  logic launch;
  logic has_credit;

  // Count cycles for the age stamps
  always_ff @(posedge clk) begin
    if (reset) begin
      age <= '0;
    end else begin
      age <= age + AGE_BITS'(1);
    end
  end

  // Queues, one per priority
  for (genvar q = 0; q < PRIORITIES; q++) begin : g_queue
    tgl_launch_queue #(.PRIORITY(q)) u_queue (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .bist_mode(bist_mode),
      .age(age),
      .ready_valid(ready_valid),
      .ready_first(ready_first),
      .ready_stamp(ready_stamp),
      .ready_slot(ready_slot),
      .ready_priority(ready_priority),
      .ready_wgs(ready_wgs),
      .ready_taken(ready_taken[q]),
      .refill_valid(refill_rsp_valid),
      .refill_slot(refill_rsp_slot),
      .refill_priority(refill_rsp_priority),
      .refill_wgs(refill_rsp_wgs),
      .refill_taken(refill_taken[q]),
      .head_valid(head_valid[q]),
      .head(head[q]),
      .head_waited(waited[q]),
      .pop(pop[q]),
      .pop_allowed(pop_allowed),
      .full(full[q]),
      .test(queue_test),
      .test_read_data(queue_test_read_data[q])
    );
  end

  // Park every task that no queue took
  always_comb begin
    ready_placed = '0;
    for (int q = 0; q < PRIORITIES; q++) begin
      ready_placed = ready_placed | ready_taken[q];
    end
  end

  // Counter bank b only holds slots whose low bits are b, so the row alone places the task.
  for (genvar i = 0; i < BANKS; i++) begin : g_park
    assign park_valid[i] = ready_valid[i] && !ready_placed[i];
    assign park_row[i] = ready_slot[i][9:2];
  end

  tgl_ready_bitmap u_bitmap (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .park_valid(park_valid),
    .park_row(park_row),
    .put_back_valid(refill_rsp_valid && !(|refill_taken)),
    .put_back_slot(refill_rsp_slot),
    .clear_valid(clear_valid),
    .clear_slot(clear_slot),
    .word(pending)
  );

  tgl_refill u_refill (
    .clk(clk),
    .reset(reset),
    .word(pending),
    .room(!(&full)),
    .clear_valid(clear_valid),
    .clear_slot(clear_slot),
    .refill_valid(refill_valid),
    .refill_slot(refill_slot),
    .refill_ready(refill_ready)
  );

  // Arbitrate and launch
  tgl_arbiter u_arbiter (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .head_valid(head_valid),
    .head(head),
    .waited(waited),
    .pop(pop),
    .pop_allowed(pop_allowed),
    .age_limit(age_limit),
    .launch_enable(launch_enable),
    .has_credit(has_credit),
    .launch(launch),
    .table_read(table_read),
    .table_slot(table_slot),
    .table_data(table_data),
    .launch_fire(launch_fire),
    .launch_slot(launch_slot),
    .launch_valid(launch_valid),
    .launch_task(launch_task),
    .launch_wgs(launch_wgs),
    .launch_desc(launch_desc)
  );

  tgl_credit u_credit (
    .clk(clk),
    .reset(reset),
    .credit_return(credit_return),
    .launch(launch),
    .credits(credits),
    .has_credit(has_credit)
  );

endmodule
