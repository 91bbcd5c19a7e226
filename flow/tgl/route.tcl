# Kurnool-TGL routing

source flow/tgl/setup.tcl
load_stage cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route, with a quarter of each layer held back for detailed routing
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
global_route -congestion_report_file $::env(BUILD)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair slew and capacitance on the routed wires, then timing, rerouting what moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
limit_slvt $slvt_max_pct
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/congestion_timing.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired
write_db $::env(BUILD)/global_route.odb

# Stop before detailed routing when setup misses by more than a tenth of the period
set worst [sta::worst_slack -max -corner slow]
if {$worst < -0.1 * $::env(PERIOD_PS)} {
  error "route: setup misses by [format %.1f [expr {-$worst}]] ps after global routing, so detailed routing would not pay"
}

# Repair antennas, though the kit's LEF states no antenna rules
repair_antennas
check_antennas

# Detailed route on M2 to M7
detailed_route -output_drc $::env(BUILD)/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
save_stage route
