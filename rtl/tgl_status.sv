// Registers and replies

module tgl_status
  import tgl_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // packets from ingest
  input  logic request_valid,
  input  logic [3:0] request_opcode,
  input  logic [15:0] request_tag,
  input  logic [3:0] request_status,
  input  logic [SLOT_BITS-1:0] request_slot,
  input  logic [7:0] request_address,
  input  logic [AGE_BITS-1:0] request_write_data,
  output logic request_ready,

  // status port
  output logic stat_valid,
  input  logic stat_ready,
  output logic [63:0] stat_data,

  // values and events
  input  logic [SLOT_BITS:0] free_slots,
  input  logic [SLOT_BITS:0] free_pool,
  input  logic [CREDIT_BITS-1:0] credits,
  input  logic [1:0] comp_error,
  input  logic launch_done,
  output logic launch_enable,
  output logic [AGE_BITS-1:0] age_limit
);

  logic packet_valid;
  logic [3:0] packet_opcode;
  logic [15:0] packet_tag;
  logic [3:0] packet_status;
  logic [SLOT_BITS-1:0] packet_slot;
  logic [7:0] packet_address;
  logic [AGE_BITS-1:0] packet_write_data;
  logic packet_clock;

  logic is_register;
  logic is_write;
  logic known_address;
  logic writable;
  logic [3:0] status;
  logic register_write;
  logic [31:0] read_value;
  logic [63:0] reply;
  logic [$clog2(REPLY_DEPTH):0] reply_count;

  logic [31:0] completion_errors;
  logic [31:0] packet_errors;
  logic [31:0] launches;
  logic [31:0] enqueues;
  logic [1:0] new_errors;
  logic packet_error;
  logic enqueue_done;
  logic control_write;
  logic age_write;
  logic completion_write;
  logic packet_write;

  // Register the packet
  tgl_clock_gate u_cg_packet (
    .clk(clk),
    .enable(request_valid),
    .test_enable(scan_en),
    .gated_clock(packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    packet_opcode <= request_opcode;
    packet_tag <= request_tag;
    packet_status <= request_status;
    packet_slot <= request_slot;
    packet_address <= request_address;
    packet_write_data <= request_write_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= request_valid;
    end
  end

  // Check the register access
  assign is_register = packet_opcode == OP_WRITE || packet_opcode == OP_READ;
  assign is_write = packet_opcode == OP_WRITE;
  assign known_address = packet_address <= REG_ENQUEUES;
  assign writable = packet_address == REG_CONTROL
      || packet_address == REG_AGE_LIMIT
      || packet_address == REG_COMPLETION_ERRORS
      || packet_address == REG_PACKET_ERRORS;

  always_comb begin
    status = packet_status;
    if (is_register) begin
      status = (known_address && (writable || !is_write)) ? ST_OK : ST_BAD_ADDRESS;
    end
  end

  assign register_write = packet_valid && is_write && status == ST_OK;
  assign control_write = register_write && packet_address == REG_CONTROL;
  assign age_write = register_write && packet_address == REG_AGE_LIMIT;
  assign completion_write = register_write && packet_address == REG_COMPLETION_ERRORS;
  assign packet_write = register_write && packet_address == REG_PACKET_ERRORS;
  assign packet_error = packet_valid && status != ST_OK;
  assign enqueue_done = packet_valid && packet_opcode == OP_ENQUEUE && status == ST_OK;

  // Select the read value
  always_comb begin
    case (packet_address)
      REG_ID: read_value = ID_VALUE;
      REG_CONTROL: read_value = {31'd0, launch_enable};
      REG_AGE_LIMIT: read_value = 32'(age_limit);
      REG_FREE_SLOTS: read_value = 32'(free_slots);
      REG_FREE_POOL: read_value = 32'(free_pool);
      REG_CREDITS: read_value = 32'(credits);
      REG_COMPLETION_ERRORS: read_value = completion_errors;
      REG_PACKET_ERRORS: read_value = packet_errors;
      REG_LAUNCHES: read_value = launches;
      REG_ENQUEUES: read_value = enqueues;
      default: read_value = 32'd0;
    endcase
  end

  // Format the reply
  always_comb begin
    if (is_register && !is_write && status == ST_OK) begin
      reply = {read_value, 8'd0, status, packet_opcode, packet_tag};
    end else begin
      reply = {30'd0, packet_slot, status, packet_opcode, packet_tag};
    end
  end

  tgl_reply_queue u_reply_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(packet_valid),
    .push_data(reply),
    .count(reply_count),
    .stat_valid(stat_valid),
    .stat_ready(stat_ready),
    .stat_data(stat_data)
  );

  // Leave room for the packet in this stage and the next one
  assign request_ready = 32'(reply_count) + 32'(packet_valid) < REPLY_DEPTH;

  // Configuration registers
  tgl_status_register #(.BITS(1), .RESET_VALUE(1)) u_control (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(control_write),
    .value(packet_write_data[0]),
    .q(launch_enable)
  );

  tgl_status_register #(.BITS(AGE_BITS), .RESET_VALUE(AGE_LIMIT_RESET[AGE_BITS-1:0])) u_age_limit (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(age_write),
    .value(packet_write_data),
    .q(age_limit)
  );

  // Event counters
  assign new_errors = {1'b0, comp_error[0]} + {1'b0, comp_error[1]};

  tgl_status_register #(.BITS(32), .RESET_VALUE(0)) u_completion_errors (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(completion_write || new_errors != 2'd0),
    .value((completion_write ? 32'd0 : completion_errors) + 32'(new_errors)),
    .q(completion_errors)
  );

  tgl_status_register #(.BITS(32), .RESET_VALUE(0)) u_packet_errors (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(packet_write || packet_error),
    .value(packet_write ? 32'd0 : packet_errors + 32'd1),
    .q(packet_errors)
  );

  tgl_status_register #(.BITS(32), .RESET_VALUE(0)) u_launches (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(launch_done),
    .value(launches + 32'd1),
    .q(launches)
  );

  tgl_status_register #(.BITS(32), .RESET_VALUE(0)) u_enqueues (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(enqueue_done),
    .value(enqueues + 32'd1),
    .q(enqueues)
  );

endmodule
