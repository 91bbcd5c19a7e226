# Kurnool-TGL clock tree

source flow/tgl/setup.tcl
source flow/lib/clock.tcl
load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# Upsize the clock gates
# Each gate drives a branch of 10 to 500 registers, and the x1 gate adds up to 100 ps there.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr upsized
  }
}
puts "clock: $upsized clock gates upsized to [$gate_master getName]"

# Move each clock gate to the centroid of its registers
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [registers_below [[$inst findITerm GCLK] getNet]]
  if {[llength $registers] < 2} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  incr moved
}
puts "clock: $moved clock gates moved to their registers"
detailed_placement
estimate_parasitics -placement

# Build the trees, with the macros' clock pins on them from the start
# The builder takes clock gates and macros as macro sinks. Small clusters keep each gate
# near its own leaf, where the default clusters of 168 um left 240 ps between the gates.
clock_tree_synthesis -buf_list {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -sink_clustering_max_diameter 25 -sink_clustering_size 12 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 30
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_slew 60

# Split slow leaves into compact groups, each behind its own buffer
# The 45 ps target at the slow corner leaves room for the routed wires under the 60 ps limit at typical.
set split [split_slow_clock_nets 45 20 16 BUFx12_ASAP7_75t_L 4]
puts "clock: $split buffers split slow clock nets"
report_clock_slew 60

# Balance the gated branches against the registers on the main tree
set main_registers [registers_below [[$block findBTerm clk] getNet]]
set target [mean_arrival $main_registers]
puts [format "clock: %d registers on the main tree, mean arrival %.1f ps" [llength $main_registers] $target]
set advanced [advance_clock_gates [[$block findBTerm clk] getNet] $target 8 40]
puts "clock: $advanced late gates moved up the tree"
update_clock_timing
set delays [balance_clock_gates $target 8 8 BUFx4_ASAP7_75t_L]
puts "clock: $delays delay buffers at clock gates"
set delays [balance_macro_clocks $target 10 8 BUFx12_ASAP7_75t_L]
puts "clock: $delays delay buffers at macro clock pins"
detailed_placement
estimate_parasitics -placement

# Split again the leaves that the moved gates slowed
set split [split_slow_clock_nets 45 20 16 BUFx12_ASAP7_75t_L 2]
puts "clock: $split more buffers split slow clock nets"

# Bring the late macro clock pins and the early leaves to the mean
advance_macro_clocks [[$block findBTerm clk] getNet] $target 20 40
set delays [delay_early_leaves [[$block findBTerm clk] getNet] $target 20 3 BUFx4_ASAP7_75t_L]
puts "clock: $delays delay buffers at early leaves"
detailed_placement
estimate_parasitics -placement
report_clock_slew 60
report_clock_arrival

# Time the built tree with the port budgets that follow it
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_stage cts_tree

# Repair setup at the slow corner and hold at the fast corner, with margin
repair_timing -setup -setup_margin $setup_margin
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
