// Behavioural model of fakeram_256x128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);

  localparam int WORDS = 256;
  localparam int BITS = 128;
  localparam int BAD_ADDRESS = 5;
  localparam int BAD_BIT = 2;

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] stuck_bits;
  int bad_index;
  int also_bad_index;
  string bad_kind;
  bit neighbour_fault;
  string instance_path;
  string session_list;
  int session_macros[$];
  int session_ns;
  int fault_session;

  // Return the bits that the planted fault sets in a stored word
  function automatic logic [BITS-1:0] faulty_bits(logic [BITS-1:0] word);
    if (neighbour_fault && (word[BAD_BIT+1 -: 3] != 3'b000)) begin
      return '0;
    end
    if (fault_session >= 0 && !in_session($realtime / 1ns)) begin
      return '0;
    end
    return stuck_bits;
  endfunction

  // Check that a time lies in the window of this macro's session
  function automatic bit in_session(real now_ns);
    real start_ns;
    start_ns = real'(fault_session) * real'(session_ns);
    return (now_ns >= start_ns) && (now_ns < start_ns + real'(session_ns));
  endfunction

  // Read a comma-separated list of macro indices into session_macros
  // A task that writes the queue itself, since Icarus takes no ref arguments.
  task automatic read_list(string text);
    int value;
    bit digits;
    value = 0;
    digits = 1'b0;
    for (int position = 0; position <= text.len(); position++) begin
      if (position < text.len() && text[position] >= "0" && text[position] <= "9") begin
        value = value * 10 + int'(text[position] - "0");
        digits = 1'b1;
      end
      else begin
        if (digits) begin
          session_macros.push_back(value);
        end
        value = 0;
        digits = 1'b0;
      end
    end
  endtask

  // Map a macro index to its instance path
  function automatic string fragment(int index);
    case (index)
      0: return "u_task_table.g_bank[0].u_ram.g_macro.u_macro";
      1: return "u_task_table.g_bank[1].u_ram.g_macro.u_macro";
      2: return "u_task_table.g_bank[2].u_ram.g_macro.u_macro";
      3: return "u_task_table.g_bank[3].u_ram.g_macro.u_macro";
      default: return "";
    endcase
  endfunction

  // Find a fragment anywhere in a path
  function automatic bit contains(string path, string part);
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Drop backslashes and spaces of escaped netlist names
  function automatic string normalize(string path);
    string result;
    result = "";
    for (int position = 0; position < path.len(); position++) begin
      if (path[position] != "\\" && path[position] != " ") begin
        result = {result, path.substr(position, position)};
      end
    end
    return result;
  endfunction

  // Plant the bad bits named by +bad_macro and +also_bad_macro
  // With +bad_kind=neighbour the bit reads 1 only while it and both neighbours hold 0, a fault that a
  // checkerboard background never shows, so that only the solid background finds it.
  initial begin
    stuck_bits = '0;
    neighbour_fault = 1'b0;
    fault_session = -1;
    instance_path = normalize($sformatf("%m"));
    if ($value$plusargs("bad_kind=%s", bad_kind)) begin
      neighbour_fault = bad_kind == "neighbour";
    end
    if (!$value$plusargs("bad_macro=%d", bad_index) || fragment(bad_index) == "" || !contains(instance_path, fragment(bad_index))) begin
      neighbour_fault = 1'b0;
    end
    if ($value$plusargs("also_bad_macro=%d", also_bad_index)) begin
      if (fragment(also_bad_index) != "" && contains(instance_path, fragment(also_bad_index))) begin
        stuck_bits[BAD_BIT] = 1'b1;
        $display("%s: macro %0d, bit %0d of word %0d stuck at 1", instance_path, also_bad_index, BAD_BIT, BAD_ADDRESS);
      end
    end
    if ($value$plusargs("bad_macro=%d", bad_index)) begin
      if (fragment(bad_index) != "" && contains(instance_path, fragment(bad_index))) begin
        stuck_bits[BAD_BIT] = 1'b1;
        $display("%s: macro %0d, bit %0d of word %0d stuck at 1%s", instance_path, bad_index, BAD_BIT, BAD_ADDRESS, neighbour_fault ? " while its neighbours hold 0" : "");
      end
    end

    // Plant a bad bit that shows only in one later session
    // Session k of +bad_sessions (counted from 1) spans k to k + 1 times +session_ns from time 0, so each
    // listed macro fails alone in its own session and the first session sees good macros.
    if (stuck_bits == '0 && $value$plusargs("bad_sessions=%s", session_list) && $value$plusargs("session_ns=%d", session_ns)) begin
      read_list(session_list);
      foreach (session_macros[k]) begin
        if (fragment(session_macros[k]) != "" && contains(instance_path, fragment(session_macros[k]))) begin
          stuck_bits[BAD_BIT] = 1'b1;
          fault_session = k + 1;
          $display("%s: macro %0d, bit %0d of word %0d stuck at 1 in session %0d", instance_path, session_macros[k], BAD_BIT, BAD_ADDRESS, fault_session);
        end
      end
    end
  end

  // Store a word, or read one a cycle later
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      else if (int'(addr_in) == BAD_ADDRESS) begin
        rd_out <= memory[addr_in] | faulty_bits(memory[addr_in]);
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
