# Kurnool-TGL ECO round on the routed database

source flow/tgl/setup.tcl
load_stage route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Rename nets that share a name with an instance
# The test input trees name each buffer and its output net alike. The extracted SPEF then
# names such a net's nodes like the buffer's pins, which the timer cannot find, and Yosys
# rejects a Verilog netlist in which a cell and a wire have one name. An output port's net
# (launch_desc[63]) also meets the port register of that name, stored with escaped brackets.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set escaped [string map {[ \\[ ] \\]} $name]
  if {[$block findInst $name] ne "NULL" || [$block findInst $escaped] ne "NULL"} {
    set new "${name}_net"
    while {[$block findNet $new] ne "NULL"} {
      append new "_"
    }
    $net rename $new
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their instances"

# Keep the routed wires with their patches
# Extraction drops the router's patches from the wires, so the renamed layout is written
# first, and a repair runs in a session of its own on that copy.
write_db $::env(BUILD)/eco_routed.odb

# Extract the routed wires and time on them
source flow/tgl/extract.tcl
define_process_corner -ext_model_index 0 X
extract_routed eco_start
report_stage eco_start

# Count what the routed layout breaks at sign-off's limits
# Rerouting in this stage visits every routing window however few nets are touched
# (about 100 minutes and 40 GB in the second pass), so a layout that breaks no limit
# is saved as it stands.
set setup_worst [sta::worst_slack -max -corner slow]
set hold_worst [sta::worst_slack -min -corner fast]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF, %d slew or capacitance violations" \
  $setup_worst $hold_worst $electrical]
if {$setup_worst >= 0 && $hold_worst >= 0 && $electrical == 0} {
  puts "eco: nothing to repair, so the routed layout is saved unchanged"
  report_stage eco
  file copy -force $::env(BUILD)/eco_routed.odb $::env(BUILD)/eco.odb
  puts "saved $::env(BUILD)/eco.odb"
  exit
}

# Repair in a new session on the written layout, timed on this extraction
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/tgl/eco_repair.tcl >@ stdout 2>@ stderr

