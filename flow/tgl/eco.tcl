# Kurnool-TGL ECO round on the routed database

source flow/tgl/setup.tcl
load_stage route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Rename nets that share a name with an instance
# The test input trees name each buffer and its output net alike. The extracted SPEF then
# names such a net's nodes like the buffer's pins, which the timer cannot find, and Yosys
# rejects a Verilog netlist in which a cell and a wire have one name.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new "${name}_net"
    while {[$block findNet $new] ne "NULL"} {
      append new "_"
    }
    $net rename $new
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their instances"

# Extract the routed wires and time on them at both corners
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/$name.spef
  }
}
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
  save_stage eco
  exit
}

# Open an incremental route, with every placed cell locked
# Only new and resized cells may then move in legalization.
global_route -start_incremental
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Keep slews 30 ps inside sign-off's 320 ps limit
# The first pass repaired to the Liberty limits on global-route wires and left 43 pins
# over 320 ps on the extracted layout.
set_max_transition 290 [current_design]

# Repair slew and capacitance, then setup, then hold
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
limit_slvt $slvt_max_pct
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Unroute the nets whose cells changed or moved
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      odb::dbWire_destroy [$net getWire]
      incr touched
      break
    }
  }
}
puts "eco: $touched nets to reroute"

# Route them again
global_route -end_incremental
detailed_route -output_drc $::env(BUILD)/eco_drc.rpt -verbose 1
check_antennas

# Stop on any violation left by the reroute
set report [open $::env(BUILD)/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "eco: the reroute left $violations violations (build/tgl/eco_drc.rpt)"
}

# Time the result on its own extraction
extract_routed eco
report_stage eco
save_stage eco
