// Slot state table

module tgl_slot_table
  import tgl_pkg::*;
(
  input clk,
  input reset,
  input scan_en,
  input allocate_valid,
  input [9:0] allocate_slot,
  input launch_valid,
  input [9:0] launch_slot,
  input [1:0] complete_valid,
  input [1:0] free_valid,
  input [1:0][9:0] free_slot,
  input [1:0][31:0] check_group,
  input [1:0][31:0] check_entry,
  output logic [1:0] check_launched,
  input [1:0][9:0] probe_slot,
  output logic [1:0] probe_active
);

  localparam int GROUPS = 32;
  localparam int GROUP_SIZE = 32;
  localparam int PORTS = 6;
  localparam int ALLOCATE = 0;
  localparam int LAUNCH = 1;
  localparam int COMPLETE = 2;
  localparam int FREE = 4;
  localparam int FREE_SECOND = 5;

  logic [SLOTS-1:0] launched;
  logic [SLOTS-1:0] active;

  // Read the completion checks from one-hot group and entry lines
  logic [1:0][GROUPS-1:0] group_launched;

  for (genvar port = 0; port < 2; port++) begin : g_check
    for (genvar group = 0; group < GROUPS; group++) begin : g_launched
      assign group_launched[port][group] = check_group[port][group] && ((launched[group * GROUP_SIZE +: GROUP_SIZE] & check_entry[port]) != '0);
    end
    assign check_launched[port] = group_launched[port] != '0;
  end

  // Read the predecessor probes
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      probe_active[port] = active[probe_slot[port]];
    end
  end

  // Predecode every write port into group and entry lines
  logic [PORTS-1:0] write_valid;
  logic [PORTS-1:0][9:0] write_slot;
  logic [PORTS-1:0][GROUPS-1:0] group_line;
  logic [PORTS-1:0][GROUP_SIZE-1:0] entry_line;

  assign write_valid = {free_valid, complete_valid, launch_valid, allocate_valid};
  assign write_slot = {free_slot, 20'd0, launch_slot, allocate_slot};

  // Completions arrive already decoded
  for (genvar port = 0; port < PORTS; port++) begin : g_line
    if (port == COMPLETE || port == COMPLETE + 1) begin : g_decoded
      assign group_line[port] = {GROUPS{complete_valid[port - COMPLETE]}} & check_group[port - COMPLETE];
      assign entry_line[port] = check_entry[port - COMPLETE];
    end else begin : g_decode
      for (genvar index = 0; index < GROUPS; index++) begin : g_index
        assign group_line[port][index] = write_valid[port] && (write_slot[port][9:5] == 5'(index));
        assign entry_line[port][index] = write_slot[port][4:0] == 5'(index);
      end
    end
  end

  // One clock gate per group of 32 slots
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    wire touched = reset || group_line[ALLOCATE][group] || group_line[LAUNCH][group] || group_line[COMPLETE][group]
                   || group_line[COMPLETE + 1][group] || group_line[FREE][group] || group_line[FREE_SECOND][group];
    wire clk_group;

    tgl_clock_gate u_cg_group (
      .clk(clk),
      .enable(touched),
      .test_enable(scan_en),
      .gated_clock(clk_group)
    );

    // Step each slot through free, waiting, launched, completing
    for (genvar entry = 0; entry < GROUP_SIZE; entry++) begin : g_entry
      localparam int INDEX = group * GROUP_SIZE + entry;
      slot_state_t value;
      wire allocated = group_line[ALLOCATE][group] && entry_line[ALLOCATE][entry];
      wire launch = group_line[LAUNCH][group] && entry_line[LAUNCH][entry];
      wire completed = ((group_line[COMPLETE][group] && entry_line[COMPLETE][entry])
                        || (group_line[COMPLETE + 1][group] && entry_line[COMPLETE + 1][entry])) && (value == SLOT_LAUNCHED);
      wire freed = (group_line[FREE][group] && entry_line[FREE][entry])
                   || (group_line[FREE_SECOND][group] && entry_line[FREE_SECOND][entry]);

      always_ff @(posedge clk_group) begin
        if (reset) begin
          value <= SLOT_FREE;
        end else if (allocated) begin
          value <= SLOT_WAITING;
        end else if (launch) begin
          value <= SLOT_LAUNCHED;
        end else if (completed) begin
          value <= SLOT_COMPLETING;
        end else if (freed) begin
          value <= SLOT_FREE;
        end
      end

      assign launched[INDEX] = value == SLOT_LAUNCHED;
      assign active[INDEX] = (value == SLOT_WAITING) || (value == SLOT_LAUNCHED);
    end
  end

endmodule
