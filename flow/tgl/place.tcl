# Kurnool-TGL placement with scan

source flow/tgl/setup.tcl
source flow/tgl/scan.tcl
load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap in the scan flops before placement, so that the placer sees their size
swap_scan_flops

# Set the target density just above the uniform spread
# The target follows the cell area, so that a fixed share of the free area stays open
# for the placer's routability spreading whatever the netlist's size.
set cell_padding 1
set uniform_density [gpl::get_global_placement_uniform_density -pad_left $cell_padding \
  -pad_right $cell_padding]
set target_density [format %.3f [expr {$uniform_density + 0.06}]]
puts "place: uniform density $uniform_density, target $target_density"

# Global placement, timing-driven
# The placer's own repair would drive the 11,000 scan enables and the memory-test
# select as a chain of buffers, so both nets are left alone until their trees are built.
# Unbuffered they arrive about 50 ns late, which would leave the placer's net weights
# nearly flat, so both inputs are held at their functional value until then.
set test_ports [get_ports {scan_en bist_mode}]
set test_nets [get_nets [lmap port {scan_en bist_mode} {[port_net $port] getName}]]
set_dont_touch $test_nets
set_case_analysis 0 $test_ports

# Remove the synthesis buffers before placing
# The placer's first timing-driven round would remove and rebuild them on one core
# (799 s). Without them the wires come out 5% shorter, and the clock stage's repair
# ends with 33 ps more setup slack, although this stage's own slack is worse.
remove_buffers
global_placement -timing_driven -routability_driven -density $target_density \
  -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement
report_stage global_place
write_db $::env(BUILD)/global_place.odb
unset_case_analysis $test_ports
unset_dont_touch $test_nets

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

# Legalize with a free site on each side of every cell
# The gap keeps the V1 landings and M2 line ends of neighbouring cells apart. Hold is
# repaired once the tree is built, since an ideal clock shows none of its skew.
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement
report_stage place
dump_layout $::env(BUILD)/place.rects
save_stage place
