# Kurnool-TGL detailed routing

source flow/tgl/setup.tcl
load_stage global_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair antennas, though the kit's LEF states no antenna rules
repair_antennas
check_antennas

# Detailed route on M2 to M7, on the guides saved with the global route, to convergence
detailed_route -output_drc $::env(BUILD)/route_drc.rpt -verbose 1
check_antennas
save_stage route
