# Kurnool-TGL repair after the clock tree

source flow/tgl/setup.tcl
source flow/lib/clock.tcl
load_stage cts_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Repair slew and fanout, then setup at the slow corner and hold at the fast corner, with margin
# Each copy of a gate loads the enable of the gate it was copied from, which reached
# 425 ps of slew where one enable fed 12 copies.
repair_design
repair_timing -setup -setup_margin $setup_margin

# Give the scan inputs that miss hold their own delay cells, then repair the rest
# A hold cell on a flop's output also delays its functional loads. On the eighth pass's
# tree, setup after repair rose from +11.5 to +18.2 ps with these cells first.
set scan_delays [repair_scan_hold $hold_margin HB1xp67_ASAP7_75t_L 3 placement]
puts "clock: $scan_delays delay cells on scan inputs"
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
limit_slvt $slvt_max_pct
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_slew 60
report_clock_arrival
report_stage cts
save_stage cts
