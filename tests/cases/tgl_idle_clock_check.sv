// Idle clock-gate check
`timescale 1ns/1ps

module tgl_idle_clock_check (
  input CLK,
  input ENA,
  input SE
);

  string path;
  bit exempt;
  int enabled_cycles = 0;
  bit was_idle = 1'b0;

  function automatic bit contains(string text, string part);
    for (int position = 0; position + part.len() <= text.len(); position++)
      if (text.substr(position, position + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // Exempt the gates that must run in idle
  // The two head registers of each launch queue are clocked whenever a pop is allowed or the head is empty, and the
  // arbiter's issue register whenever a launch is allowed, because the pop and the grant come too late for a gate
  // enable. With launches enabled and a credit free, both conditions hold in idle.
  initial begin
    path = $sformatf("%m");
    exempt = contains(path, "u_queue.u_cg_head0.") || contains(path, "u_queue.u_cg_head1.")
             || contains(path, "u_arbiter.u_cg_issue.");
  end

  // Sample the enables in the low phase, when the cell's latch is open
  always @(negedge CLK) begin
    if (tgl_tb.idle_window) begin
      tgl_tb.idle_samples++;
      if (exempt) tgl_tb.idle_exempt_samples++;
      if (SE !== 1'b0 || (ENA !== 1'b0 && !exempt)) begin
        tgl_tb.idle_enables++;
        enabled_cycles++;
      end
    end else if (was_idle) begin
      if (enabled_cycles > 0)
        $display("BENCH FAIL: cycle %0d: clock gate %s enabled in %0d idle cycles", tgl_tb.cycle, path, enabled_cycles);
      enabled_cycles = 0;
    end
    was_idle = tgl_tb.idle_window;
  end

endmodule

// Bind to the kit cell inside tgl_clock_gate
bind ICGx1_ASAP7_75t_R tgl_idle_clock_check u_idle_check (
  .CLK(CLK),
  .ENA(ENA),
  .SE(SE)
);

// Count the clock-gate wrappers of the RTL
module tgl_idle_clock_wrapper;
  initial tgl_tb.idle_wrappers++;
endmodule

bind tgl_clock_gate tgl_idle_clock_wrapper u_idle_wrapper ();
