# Kurnool-TGL clock tree

source flow/tgl/setup.tcl
source flow/tgl/scan.tcl
source flow/tgl/scan_order.tcl
source flow/lib/clock.tcl
load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Set the macros' clock pins aside
# Built with the registers, the macros would form a tree of their own that the builder
# balances with delay buffers. Each pin joins the register tree once it stands.
set macro_pins [macro_clock_pins]
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "clock: [llength $macro_pins] macro clock pins set aside"

# Upsize the clock gates
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach gate $gates {
  $gate swapMaster $gate_master
}

# Copy each clock gate whose registers lie apart, one copy for each group of 32 within 30 um
# A single gate for 512 registers over 60 um would need three levels below it and
# a long net from the gate, and would clock its registers 150 ps after the others.
set copies 0
foreach gate $gates {
  incr copies [clone_clock_gate $gate 32 30]
}
set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
puts "clock: $copies gate copies, [llength $gates] clock gates"

# Build each gate's branch
# A gate drives up to 16 registers within 25 um itself, and larger groups through
# one level of leaf buffers, each driving 16 registers within 25 um. The leaf buffers are
# BUFx8, as on the free tree, to save clock power and area.
set depths {}
foreach gate $gates {
  dict incr depths [build_gate_branch $gate {16 25} {16 25} {8 50} BUFx8_ASAP7_75t_L]
}
puts "clock: gate branches by depth [lsort -stride 2 -integer -index 0 $depths]"
detailed_placement
estimate_parasitics -placement

# Build the free tree over the registers and the gates
# Only the clock net is built, so the gates' branches stay as they are. The builder
# takes the gates as macro sinks with the latency of their branches, and balances
# them against the registers' leaves.
clock_tree_synthesis -clk_nets [$clock_net getName] -buf_list {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -sink_clustering_max_diameter 25 -sink_clustering_size 12 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 30 -dont_use_dummy_load
repair_clock_nets

# Take the free tree's leaf buffers from BUFx16f to BUFx8
# They drive leaves of 12 registers within 25 um or 4 gates within 30 um, and the slew
# split below mends any leaf that the smaller buffer leaves slow.
set resized [downsize_clock_leaves $clock_net BUFx8_ASAP7_75t_L]
puts "clock: $resized leaf buffers taken to BUFx8"
set_propagated_clock [all_clocks]
update_clock_timing
report_clock_arrival

# Hang the macros' clock pins on the tree
set hung [hang_macro_clocks $macro_pins BUFx8_ASAP7_75t_L]
puts "clock: $hung macro clock pins hung on the tree"
detailed_placement
update_clock_timing
report_clock_slew 60

# Split the slow leaves into compact groups, each behind its own buffer
# 55 ps at the slow corner leaves room for the routed wires under the 60 ps limit at typical.
set split [split_slow_clock_nets 55 20 16 BUFx12_ASAP7_75t_L 4]
puts "clock: $split buffers split slow clock nets"
report_clock_arrival

# Delay the early gates and macro pins to the mean register arrival
set registers [lmap inst [$block getInsts] {expr {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] ? $inst : [continue]}}]
set target [mean_arrival $registers]
puts [format "clock: %d registers, mean arrival %.1f ps" [llength $registers] $target]
set delays [balance_clock_gates $target 10 8 BUFx4_ASAP7_75t_L]
puts "clock: $delays delay buffers at clock gates"
set delays [balance_macro_clocks $target 10 8 BUFx12_ASAP7_75t_L]
puts "clock: $delays delay buffers at macro clock pins"
detailed_placement
estimate_parasitics -placement

# Split again the leaves that the delay buffers slowed
set split [split_slow_clock_nets 55 20 16 BUFx12_ASAP7_75t_L 2]
puts "clock: $split more buffers split slow clock nets"

# Bring the late macro clock pins and the early leaves to the mean
advance_macro_clocks $clock_net $target 20 40
set delays [delay_early_leaves $clock_net $target 20 3 BUFx4_ASAP7_75t_L]
puts "clock: $delays delay buffers at early leaves"
detailed_placement
estimate_parasitics -placement
report_clock_slew 60
report_clock_arrival

# Reorder the chains by the tree's leaves
restitch_chains_by_clock 16 $::env(BUILD)/scan_chains_tree.txt
estimate_parasitics -placement

# Time the built tree with the port budgets that follow it
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_stage cts_tree
puts "clock: [sta::endpoint_violation_count min] endpoints below 0 ps of hold before repair"

# Save the tree for the repair stage
# The resizer stopped with a segmentation fault when it ran in the same session after
# the chains' pins had moved, and ran cleanly on the saved database.
save_stage cts_tree
