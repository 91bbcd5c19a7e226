# Clock tree helpers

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

# Collect the registers below a clock net, through tree buffers but not through clock gates
proc registers_below {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend pending [[$sink findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend registers $sink
      }
    }
  }
  return $registers
}

# Mean late clock arrival of a list of registers, in ps
proc mean_arrival {registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [get_property [get_pins [$register getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $registers])}]
}

# Delay clock gates whose registers are clocked early
# The tree builder treats each clock gate as a sink of its own and balances the gates,
# not the registers below them, so a gate with a short branch clocks its registers early.
# A buffer at the gate's clock pin moves its whole branch later by about one buffer delay.
# A buffer that leaves the branch further from the target than before is taken out again,
# since a gate with a large branch can move by twice the buffer's own delay.
proc balance_clock_gates {target tolerance max_rounds buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set registers [registers_below [[$inst findITerm GCLK] getNet]]
      if {[llength $registers]} {
        dict set gates [$inst getName] $registers
      }
    }
  }
  set added 0
  set serial 0
  set done {}
  for {set round 0} {$round < $max_rounds} {incr round} {
    set delayed {}
    dict for {gate registers} $gates {
      if {$gate in $done} {
        continue
      }
      set arrival [mean_arrival $registers]
      if {$arrival >= $target - $tolerance} {
        continue
      }
      set pin [get_pins $gate/CLK]
      set box [[$block findInst $gate] getBBox]
      set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins $pin -location $location \
        -buffer_name clock_delay_$serial -net_name clock_delay_net_$serial
      set inserted [[[[[$block findInst $gate] findITerm CLK] getNet] getFirstOutput] getInst]
      lappend delayed [list $gate $inserted $arrival]
      incr serial
      incr added
    }
    if {![llength $delayed]} {
      break
    }
    estimate_parasitics -placement

    # Take out the buffers that overshot
    set undone 0
    foreach entry $delayed {
      lassign $entry gate inst before
      set after [mean_arrival [dict get $gates $gate]]
      if {abs($after - $target) <= abs($before - $target)} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      set clock_pin [[$block findInst $gate] findITerm CLK]
      $clock_pin disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      $clock_pin connect $input
      lappend done $gate
      incr undone
      incr added -1
    }
    puts "clock: round $round delayed [expr {[llength $delayed] - $undone}] of [dict size $gates] gates, $undone taken back"
    if {$undone} {
      estimate_parasitics -placement
    }
  }
  return $added
}

# Print the spread of clock arrival at registers, clock gates and macros
proc report_clock_arrival {} {
  foreach kind {registers gates macros} {
    set times($kind) {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
          lappend times(macros) [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      lappend times(registers) [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    } elseif {[string match ICG* $name]} {
      lappend times(gates) [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  foreach kind {registers gates macros} {
    set sorted [lsort -real $times($kind)]
    set count [llength $sorted]
    if {$count == 0} {
      puts "clock arrival $kind: none"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
    puts [format "clock arrival %s: %d pins, min %.1f mean %.1f max %.1f ps, 1%% %.1f 99%% %.1f ps" $kind $count \
      [lindex $sorted 0] $mean [lindex $sorted end] [lindex $sorted [expr {$count / 100}]] \
      [lindex $sorted [expr {$count * 99 / 100}]]]
  }
}

# Move late clock gates up the tree
# A gate with a deep branch (the memory-test capture registers, 512 of them) clocks its
# registers late. Its clock pin moves to a nearby tree net that arrives earlier by the excess.
proc advance_clock_gates {root target tolerance reach} {
  set block [ord::get_db_block]
  set reach_dbu [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set taps {}
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lassign [[$driver getInst] getLocation] x y
    lappend taps [list $net [get_property $pin arrival_max_rise] $x $y]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    if {![llength $registers]} {
      continue
    }
    set excess [expr {[mean_arrival $registers] - $target}]
    if {$excess <= $tolerance} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set wanted [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $excess}]
    lassign [$inst getLocation] gate_x gate_y
    set best {}
    foreach tap $taps {
      lassign $tap net arrival x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $reach_dbu || $net eq [$clock_pin getNet]} {
        continue
      }
      set error [expr {abs($arrival - $wanted)}]
      if {$best eq {} || $error < [lindex $best 1]} {
        set best [list $net $error]
      }
    }
    if {$best ne {} && [lindex $best 1] < $excess} {
      $clock_pin disconnect
      $clock_pin connect [lindex $best 0]
      puts [format "clock: %s moved to %s, %.1f ps late" [$inst getName] [[lindex $best 0] getName] $excess]
      incr moved
    }
  }
  return $moved
}
