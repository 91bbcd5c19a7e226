# Kurnool-TGL clock tree

source flow/tgl/setup.tcl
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

# Build the register tree, gated branches balanced
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -balance_levels
repair_clock_nets

# Collect the nets of a clock tree, from its root net down through the tree buffers
proc tree_nets {root} {
  set nets [list $root]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Hang each macro clock pin on the nearest leaf buffer of its own tree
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
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# Time the built tree with the port budgets that follow it
set_propagated_clock [all_clocks]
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
report_stage cts
save_stage cts
