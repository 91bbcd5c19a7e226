# Kurnool-TGL global route repair, on the global route stage's database with its clock copies

source flow/tgl/setup.tcl
source flow/lib/clock.tcl
load_stage global_route_clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route again with the reserves of the global route stage
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
pin_access
global_route -congestion_report_file $::env(BUILD)/congestion_clock.rpt
estimate_parasitics -global_routing
report_stage global_route_clock
puts [format "route: clock skew %.1f ps at SS after the copies" \
  [lindex [clock_skew_extremes [register_clock_pins] [macro_clock_pins]] 0]]

# Keep slews 100 ps inside sign-off's 320 ps limit
# The routed slew of a net with many loads in a small box came out up to 1.42 times this
# estimate (76 loads at 323 ps on the fourth pass, 64 loads at 322.6 ps on the fifth, both
# estimated below the earlier target of 260 ps), and 320 / 1.42 is 225 ps.
set_max_transition 220 [current_design]

# Repair slew and capacitance on the routed wires, then timing, rerouting what moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
set scan_delays [repair_scan_hold $hold_margin HB1xp67_ASAP7_75t_L 3 global_routing]
puts "route: $scan_delays delay cells on scan inputs"
limit_slvt $slvt_max_pct
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/congestion_timing.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired

# Stop before detailed routing when setup misses by more than a tenth of the period
set worst [sta::worst_slack -max -corner slow]
if {$worst < -0.1 * $::env(PERIOD_PS)} {
  error "route: setup misses by [format %.1f [expr {-$worst}]] ps after global routing, so detailed routing would not pay"
}
save_stage global_route
