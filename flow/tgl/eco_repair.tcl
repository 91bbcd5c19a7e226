# Kurnool-TGL ECO repair on the routed database

source flow/tgl/setup.tcl
source flow/lib/eco.tcl
load_stage eco_routed
set_propagated_clock [all_clocks]
time_inputs_at_budget
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/eco_start.spef
}

# Apply the threshold-voltage swaps
# The wires stay as they were extracted, so the extraction still holds. The SDC is read again so that
# the port budgets follow the swapped tree, as in the ECO session.
source $::env(BUILD)/eco_swaps.tcl
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
time_inputs_at_budget
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: after swaps setup %.1f ps at SS, hold %.1f ps, %d slew or capacitance violations" \
  $setup $hold $electrical]
if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  save_stage eco
  report_stage eco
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

save_stage eco

# Time the result on its own extraction
source flow/tgl/extract.tcl
define_process_corner -ext_model_index 0 X
extract_routed eco
report_stage eco
