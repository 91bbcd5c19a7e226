// Pool bank port control

module tgl_pool_bank
  import tgl_pkg::*;
(
  input init_active,
  input [7:0] init_row,
  input [63:0] init_link,
  input head_write_valid,
  input [7:0] head_write_row,
  input [63:0] head_write_data,
  input overflow_write_valid,
  input [7:0] overflow_write_row,
  input [63:0] overflow_write_data,
  input [LANES-1:0] lane_head_read,
  input [LANES-1:0] lane_head_fresh,
  input [LANES-1:0] lane_overflow_read,
  input [LANES-1:0][7:0] lane_row,
  input [LANES-1:0] lane_clear,
  input [LANES-1:0][7:0] clear_row,
  input append_read,
  input [7:0] append_row,
  input free_access,
  input free_write,
  input [7:0] free_row,
  input [63:0] free_data,
  output logic head_write_grant,
  output logic [LANES-1:0] head_read_grant,
  output logic [LANES-1:0] overflow_read_grant,
  output logic [LANES-1:0] clear_grant,
  output logic append_grant,
  output logic free_grant,
  output logic head_enable,
  output logic head_write,
  output logic [7:0] head_address,
  output logic [63:0] head_data,
  output logic overflow_enable,
  output logic overflow_write,
  output logic [7:0] overflow_address,
  output logic [63:0] overflow_data
);

  // Head macro: initialization, lane reads, append write, lane clears, append read
  // Lanes loaded straight from the completion pins read first, because their reads set the wake-up latency. Such
  // reads meet only the other read of a pair in one bank, since the intake pauses after that pair. Lanes loaded from
  // the completion queue follow. An append's head write waits in its bank's hold for a cycle without lane reads.
  always_comb begin
    logic busy;
    head_write_grant = 1'b0;
    head_read_grant = '0;
    clear_grant = '0;
    append_grant = 1'b0;
    head_enable = 1'b1;
    head_write = 1'b1;
    head_address = head_write_row;
    busy = 1'b1;

    // Select the write data from registers alone
    // A lane read that a write yields to ignores the data, and a clear is granted only without a write, so the data
    // can follow head_write_valid and a clear still writes zeros.
    head_data = head_write_valid ? head_write_data : 64'd0;

    if (init_active) begin
      head_address = init_row;
      head_data = 64'd0;
    end else begin
      busy = 1'b0;
      head_write = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!busy && lane_head_read[lane] && lane_head_fresh[lane]) begin
          busy = 1'b1;
          head_read_grant[lane] = 1'b1;
          head_address = lane_row[lane];
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (!busy && lane_head_read[lane]) begin
          busy = 1'b1;
          head_read_grant[lane] = 1'b1;
          head_address = lane_row[lane];
        end
      end
      if (!busy && head_write_valid) begin
        busy = 1'b1;
        head_write_grant = 1'b1;
        head_write = 1'b1;
        head_address = head_write_row;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (!busy && lane_clear[lane]) begin
          busy = 1'b1;
          clear_grant[lane] = 1'b1;
          head_write = 1'b1;
          head_address = clear_row[lane];
        end
      end
      if (!busy && append_read) begin
        busy = 1'b1;
        append_grant = 1'b1;
        head_address = append_row;
      end
      head_enable = busy;
    end
  end

  // Overflow macro: append write, initialization, free list, lane reads
  always_comb begin
    logic busy;
    overflow_read_grant = '0;
    free_grant = 1'b0;
    overflow_enable = 1'b1;
    overflow_write = 1'b1;
    overflow_address = overflow_write_row;
    overflow_data = overflow_write_data;
    busy = 1'b1;
    if (init_active) begin
      overflow_address = init_row;
      overflow_data = init_link;
    end else if (!overflow_write_valid) begin
      overflow_write = free_access && free_write;
      overflow_data = free_data;
      overflow_address = free_row;
      busy = free_access;
      free_grant = free_access;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!busy && lane_overflow_read[lane]) begin
          busy = 1'b1;
          overflow_read_grant[lane] = 1'b1;
          overflow_address = lane_row[lane];
        end
      end
      overflow_enable = busy;
    end
  end

endmodule
