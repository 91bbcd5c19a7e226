# Kurnool-TGL routing

source flow/tgl/setup.tcl
load_stage cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route, with a quarter of each layer held back for detailed routing
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $::env(BUILD)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair antennas, though the kit's LEF states no antenna rules
repair_antennas
check_antennas

# Detailed route on M2 to M7
detailed_route -output_drc $::env(BUILD)/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
save_stage route
