# Kurnool-TGL placement with scan

source flow/tgl/setup.tcl
source flow/tgl/scan.tcl
load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap in the scan flops before placement, so that the placer sees their size
swap_scan_flops

# Global placement, timing-driven
# The placer's own repair would drive the 11,000 scan enables and the memory-test
# select as a chain of buffers, so both nets are left alone until their trees are built.
set test_nets [get_nets [lmap port {scan_en bist_mode} {[port_net $port] getName}]]
set_dont_touch $test_nets
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
unset_dont_touch $test_nets
estimate_parasitics -placement
report_stage global_place
write_db $::env(BUILD)/global_place.odb

# Stitch the chains by location
stitch_scan_chains 16 $::env(BUILD)/scan_chains.txt

# Build the test input trees
build_fanout_tree scan_en 24 BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L
build_fanout_tree bist_mode 24 BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L
estimate_parasitics -placement

# Buffer ports and repair slew, capacitance and fanout at both corners
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
repair_design
limit_slvt $slvt_max_pct

# Legalize, then repair hold on the ideal clock for the trial count
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement
report_stage place
dump_layout $::env(BUILD)/place.rects
save_stage place
