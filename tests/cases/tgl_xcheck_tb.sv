// Four-state reset check

`timescale 1ns / 1ps

module tgl_xcheck_tb;

  localparam int RESET_CYCLES = 4;
  localparam int INIT_LIMIT = 400;
  localparam int RUN_CYCLES = 700;
  localparam int WAIT_LIMIT = 200;
  localparam int FAULT_CYCLE = 150;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enq_valid = 1'b0;
  logic enq_ready;
  logic [255:0] enq_data = '0;
  logic stat_valid;
  logic stat_ready = 1'b1;
  logic [63:0] stat_data;
  logic launch_valid;
  logic [9:0] launch_task;
  logic [9:0] launch_wgs;
  logic [127:0] launch_desc;
  logic credit_return = 1'b0;
  logic [1:0] comp_valid = 2'b00;
  logic [19:0] comp_task = '0;
  logic comp_ready;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic bist_mode = 1'b0;
  logic bist_done;
  logic bist_fail;
  logic [4:0] bist_fail_macro;

  tgl dut (.*);

  always #0.625 clk = !clk;

  // Count cycles from the first edge that the synchronized reset reaches
  int cycle = 0;
  int checked_from = -1;
  int errors = 0;
  bit fault = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checked_from < 0 && dut.reset === 1'b1) begin
      checked_from <= cycle;
    end
  end

  // Report one unknown output
  task automatic flag(input string name, input string value);
    errors++;
    if (errors <= 10) begin
      $display("[%0d] xcheck: %s is unknown (%s), %0d cycles after reset acted", cycle, name, value,
               cycle - checked_from);
    end
  endtask

  // Check every output in the middle of each cycle
  always @(negedge clk) begin
    if (checked_from >= 0 && cycle > checked_from) begin
      if ($isunknown(enq_ready)) flag("enq_ready", $sformatf("%b", enq_ready));
      if ($isunknown(stat_valid)) flag("stat_valid", $sformatf("%b", stat_valid));
      if ($isunknown(launch_valid)) flag("launch_valid", $sformatf("%b", launch_valid));
      if ($isunknown(comp_ready)) flag("comp_ready", $sformatf("%b", comp_ready));
      if ($isunknown(bist_done)) flag("bist_done", $sformatf("%b", bist_done));
      if ($isunknown(bist_fail)) flag("bist_fail", $sformatf("%b", bist_fail));
      if ($isunknown(bist_fail_macro)) flag("bist_fail_macro", $sformatf("%b", bist_fail_macro));
      if ($isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out));
      if (stat_valid === 1'b1 && $isunknown(stat_data)) flag("stat_data", $sformatf("%h", stat_data));
      if (launch_valid === 1'b1 && $isunknown(launch_task)) flag("launch_task", $sformatf("%h", launch_task));
      if (launch_valid === 1'b1 && $isunknown(launch_wgs)) flag("launch_wgs", $sformatf("%h", launch_wgs));
      if (launch_valid === 1'b1 && $isunknown(launch_desc)) flag("launch_desc", $sformatf("%h", launch_desc));
    end
  end

  // Show the outputs before reset reaches them
  initial begin
    @(negedge clk);
    $display("[%0d] xcheck: before reset enq_ready=%b comp_ready=%b launch_valid=%b stat_valid=%b", cycle, enq_ready,
             comp_ready, launch_valid, stat_valid);
  end

  // Plant an unknown on one control output when asked, to show that the check fails
  initial begin
    if ($test$plusargs("xfault")) begin
      fault = 1'b1;
      wait (checked_from >= 0 && cycle == checked_from + FAULT_CYCLE);
      @(posedge clk);
      #0.1;
      $display("[%0d] xcheck: forcing comp_ready to x for one cycle", cycle);
      force dut.comp_ready = 1'bx;
      @(posedge clk);
      #0.1;
      release dut.comp_ready;
    end
  end

  // Record launches and replies
  int launches = 0;
  bit launched [0:1023];
  int replies = 0;
  logic [63:0] last_reply;

  always @(posedge clk) begin
    if (launch_valid === 1'b1) begin
      launches <= launches + 1;
      launched[launch_task] <= 1'b1;
    end
    if (stat_valid === 1'b1 && stat_ready) begin
      replies <= replies + 1;
      last_reply <= stat_data;
    end
  end

  // Send one packet and return its reply
  task automatic send(input logic [255:0] packet, output logic [63:0] reply);
    int waited;
    int replies_before;
    replies_before = replies;
    enq_valid <= 1'b1;
    enq_data <= packet;
    @(posedge clk);
    while (enq_ready !== 1'b1) begin
      @(posedge clk);
    end
    enq_valid <= 1'b0;
    waited = 0;
    while (replies == replies_before && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (replies == replies_before) begin
      finish_run("no reply to a packet");
    end
    #0.1;
    reply = last_reply;
  endtask

  // Build a register read
  function automatic logic [255:0] read_register(input logic [15:0] tag, input logic [7:0] address);
    logic [255:0] packet;
    packet = '0;
    packet[243:240] = 4'd3;
    packet[239:224] = tag;
    packet[71:64] = address;
    return packet;
  endfunction

  // Build an enqueue with at most one predecessor
  function automatic logic [255:0] enqueue(input logic [15:0] tag, input logic [3:0] npred, input logic [9:0] pred);
    logic [255:0] packet;
    packet = '0;
    packet[243:240] = 4'd1;
    packet[239:224] = tag;
    packet[223:214] = 10'd3;
    packet[213:212] = 2'd1;
    packet[211:208] = npred;
    packet[137:128] = pred;
    packet[127:0] = {8{tag}};
    return packet;
  endfunction

  // Wait for a given slot to launch, then hand back its credit and complete it
  task automatic complete(input logic [9:0] slot);
    int waited;
    waited = 0;
    while (!launched[slot] && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!launched[slot]) begin
      finish_run($sformatf("slot %0d did not launch", slot));
    end
    $display("[%0d] xcheck: slot %0d launched, completing it", cycle, slot);
    credit_return <= 1'b1;
    comp_valid <= 2'b01;
    comp_task <= {10'd0, slot};
    @(posedge clk);
    credit_return <= 1'b0;
    while (comp_ready !== 1'b1) begin
      @(posedge clk);
    end
    comp_valid <= 2'b00;
  endtask

  // Print the verdict and stop
  task automatic finish_run(input string reason);
    if (checked_from < 0) begin
      $display("XCHECK FAIL the synchronized reset never reached the logic");
    end else if (reason != "") begin
      $display("XCHECK FAIL %s", reason);
    end else if (errors > 0) begin
      $display("XCHECK FAIL %0d unknown outputs in %0d checked cycles", errors, cycle - checked_from);
    end else begin
      $display("[%0d] xcheck: %0d cycles checked after reset, %0d launches, no unknown output", cycle,
               cycle - checked_from, launches);
      $display("XCHECK PASS");
    end
    $finish;
  endtask

  initial begin
    logic [63:0] reply;
    logic [9:0] first_slot;
    logic [9:0] second_slot;
    int waited;

    // Hold reset for the length the interface asks
    $display("[%0d] xcheck: rst_n low for %0d cycles", cycle, RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    $display("[%0d] xcheck: rst_n released, checking since cycle %0d", cycle, checked_from);

    // Wait for initialization
    waited = 0;
    while (enq_ready !== 1'b1 && waited < INIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (enq_ready !== 1'b1) begin
      finish_run("enq_ready never rose after reset");
    end
    $display("[%0d] xcheck: initialization done", cycle);

    // Read the identifier
    send(read_register(16'h00a0, 8'h00), reply);
    $display("[%0d] xcheck: ID register reads %h", cycle, reply[63:32]);

    // Enqueue a task and a successor, then complete both
    send(enqueue(16'h0001, 4'd0, 10'd0), reply);
    first_slot = reply[33:24];
    $display("[%0d] xcheck: first task in slot %0d, status %0d", cycle, first_slot, reply[23:20]);
    send(enqueue(16'h0002, 4'd1, first_slot), reply);
    second_slot = reply[33:24];
    $display("[%0d] xcheck: successor in slot %0d, status %0d", cycle, second_slot, reply[23:20]);
    complete(first_slot);
    complete(second_slot);

    // Idle to the end of the run
    while (cycle - checked_from < RUN_CYCLES) begin
      @(posedge clk);
    end
    if (fault && errors == 0) begin
      finish_run("the planted unknown was not seen");
    end
    finish_run("");
  end

endmodule
