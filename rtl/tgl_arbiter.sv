// Launch arbiter and launch registers

module tgl_arbiter
  import tgl_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic bist_mode,

  // queue heads
  input  logic [PRIORITIES-1:0] head_valid,
  input  queue_entry_t [PRIORITIES-1:0] head,
  input  logic [PRIORITIES-1:0][AGE_BITS-1:0] waited,
  output logic [PRIORITIES-1:0] pop,
  output logic pop_allowed,

  // launch conditions
  input  logic [AGE_BITS-1:0] age_limit,
  input  logic launch_enable,
  input  logic has_credit,
  output logic launch,

  // task table
  output logic table_read,
  output logic [SLOT_BITS-1:0] table_slot,
  input  logic [BANKS-1:0][127:0] table_data,

  // tracker
  output logic launch_fire,
  output logic [SLOT_BITS-1:0] launch_slot,

  // launch port
  output logic launch_valid,
  output logic [SLOT_BITS-1:0] launch_task,
  output logic [9:0] launch_wgs,
  output logic [127:0] launch_desc
);

  logic [PRIORITIES-1:0] aged;
  logic [PRIORITIES-1:0] age_win;
  logic [PRIORITIES-1:0] priority_win;
  logic [PRIORITIES-1:0] grant;
  logic allowed;
  queue_entry_t chosen;

  logic issue_valid;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [9:0] issue_wgs;
  logic issue_clock;
  logic output_clock;

  // Mark heads that waited past the limit
  for (genvar q = 0; q < PRIORITIES; q++) begin : g_age
    assign aged[q] = head_valid[q] && age_limit != '0 && waited[q] > age_limit;
  end

  // Oldest aged head, else highest priority
  always_comb begin
    for (int q = 0; q < PRIORITIES; q++) begin
      age_win[q] = aged[q];
      priority_win[q] = head_valid[q];
      for (int r = 0; r < PRIORITIES; r++) begin
        if (r < q) begin
          if (aged[r] && waited[r] >= waited[q]) begin
            age_win[q] = 1'b0;
          end
          if (head_valid[r]) begin
            priority_win[q] = 1'b0;
          end
        end else if (r > q) begin
          if (aged[r] && waited[r] > waited[q]) begin
            age_win[q] = 1'b0;
          end
        end
      end
    end
  end

  assign allowed = !bist_mode && launch_enable && has_credit;
  assign grant = !allowed ? '0 : ((|aged) ? age_win : priority_win);
  assign pop = grant;
  assign pop_allowed = allowed;
  assign launch = |grant;

  always_comb begin
    chosen = '0;
    for (int q = 0; q < PRIORITIES; q++) begin
      chosen = chosen | (grant[q] ? head[q] : '0);
    end
  end

  // Address the task table in the grant cycle
  assign table_read = launch;
  assign table_slot = chosen.slot;

  // Hold the grant while the descriptor is read
  // The clock opens whenever a launch is allowed, because the grant comes too late for the gate enable.
  tgl_clock_gate u_cg_issue (
    .clk(clk),
    .enable(allowed),
    .test_enable(scan_en),
    .gated_clock(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (launch) begin
      issue_slot <= chosen.slot;
      issue_wgs <= chosen.wgs;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= launch;
    end
  end

  assign launch_fire = issue_valid;
  assign launch_slot = issue_slot;

  // Drive the launch pins from registers
  tgl_clock_gate u_cg_output (
    .clk(clk),
    .enable(issue_valid || reset),
    .test_enable(scan_en),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      launch_task <= '0;
      launch_wgs <= '0;
      launch_desc <= '0;
    end else begin
      launch_task <= issue_slot;
      launch_wgs <= issue_wgs;
      launch_desc <= table_data[issue_slot[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= issue_valid;
    end
  end

endmodule
