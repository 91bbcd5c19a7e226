# Kurnool-TGL clock tree

source flow/tgl/setup.tcl
source flow/lib/clock.tcl
load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# Take the macros' clock pins off their nets
# Built on its own, the macro tree clocks the SRAMs well before the flops, which costs
# hold buffers on every macro input. The pins join the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $macro_clocks] macro clock pins set aside"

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
detailed_placement

# Build the trees
# The builder takes the clock gates as macro sinks. Small clusters keep each gate near its
# own leaf, where the default clusters of 168 um left 240 ps between the gates.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -macro_clustering_size 4 -macro_clustering_max_diameter 30
repair_clock_nets

# Hang each macro clock pin beside the nearest leaf buffer of its own tree
set macro_buffers {}
foreach entry $macro_clocks {
  lassign $entry iterm root
  set pin [$iterm getBBox]
  set best $root
  set best_distance {}
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      continue
    }
    set sinks [lmap sink [$net getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
    set registers [lmap sink $sinks {expr {[string match SDF* [[[$sink getInst] getMaster] getName]] ? $sink : [continue]}}]
    if {[llength $registers] == 0} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best [[[$driver getInst] findITerm A] getNet]
      set best_distance $distance
    }
  }
  $iterm connect $best

  # Drive the pin through its own buffer beside it, from the net that feeds the leaf
  # A macro's clock pin and its wire on the leaf net slowed that leaf's registers by up to
  # 90 ps. The buffer takes the place of the leaf buffer, so the macro stays level with the leaf.
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double([$pin xMin]) / $dbu}] [expr {double([$pin yMin]) / $dbu}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$best getName]] -load_pins [get_pins $pin_name] \
    -location $location -buffer_name macro_clock_[llength $macro_buffers] -net_name macro_clock_net_[llength $macro_buffers]
  lappend macro_buffers $pin_name
  puts "clock: $pin_name on [$best getName] through its own buffer"
}

# Balance the gated branches against the registers on the main tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set main_registers [registers_below [[$block findBTerm clk] getNet]]
set target [mean_arrival $main_registers]
puts [format "clock: %d registers on the main tree, mean arrival %.1f ps" [llength $main_registers] $target]
set advanced [advance_clock_gates [[$block findBTerm clk] getNet] $target 8 40]
puts "clock: $advanced late gates moved up the tree"
estimate_parasitics -placement
set delays [balance_clock_gates $target 8 8 BUFx4_ASAP7_75t_L]
puts "clock: $delays delay buffers at clock gates"
detailed_placement
estimate_parasitics -placement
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
report_clock_arrival
report_stage cts
save_stage cts
