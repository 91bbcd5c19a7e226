# Clock tree helpers

# Rebuild the timing graph and estimate the wires again
# After some insert_buffer calls the timer no longer follows the new connections, and it
# times the inserted buffers as plain wires (up to 39 ps early below them) until the
# database is read again. Rebuilding the graph gives the arrivals of a freshly read database.
proc update_clock_timing {} {
  sta::network_changed_non_sdc
  estimate_parasitics -placement
}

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
# A buffer below the gate, driving all of the gate's loads, moves its whole branch later by
# about one buffer delay. Below the gate it switches only while the gate is enabled: at the
# gate's clock pin it switched every cycle, and on the eleventh pass those 307 buffers took
# 0.73 of the clock network's 4.90 mW in the workload. A buffer that leaves the branch
# further from the target than before is taken out again.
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
      set net [[[$block findInst $gate] findITerm GCLK] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      lassign [pins_centroid $loads] x y
      insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay_$serial -net_name clock_delay_net_$serial
      set inserted [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
      lappend delayed [list $gate $inserted $arrival]
      incr serial
      incr added
    }
    if {![llength $delayed]} {
      break
    }
    update_clock_timing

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
      set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      foreach iterm $loads {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      foreach iterm $loads {
        $iterm connect $input
      }
      lappend done $gate
      incr undone
      incr added -1
    }
    puts "clock: round $round delayed [expr {[llength $delayed] - $undone}] of [dict size $gates] gates, $undone taken back"
    if {$undone} {
      update_clock_timing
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

# List the nets of a tree with the arrival and location of their drivers
proc tree_taps {root} {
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
  return $taps
}

# Move late clock gates up the tree
# A gate with a deep branch (the memory-test capture registers, 512 of them) clocks its
# registers late. Its clock pin moves to a nearby tree net that arrives earlier by the excess.
proc advance_clock_gates {root target tolerance reach} {
  set block [ord::get_db_block]
  set reach_dbu [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set taps [tree_taps $root]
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

# Collect every net of a clock, through tree buffers and clock gates
proc clock_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Largest clock slew at the register, gate and macro pins of a net, in ps
proc sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Centre of a pin's shapes, in database units
# A macro's clock pin lies far from the macro's origin, so loads are placed by their pins.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of loads into groups no wider than the diameter and no larger than the count
# Each group is cut at its median across its longer side until it fits.
proc group_loads {loads diameter count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap iterm $loads {lindex [pin_location $iterm] 0}]
  set ys [lmap iterm $loads {lindex [pin_location $iterm] 1}]
  set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
  set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {[llength $loads] <= $count && max($width, $height) <= $diameter} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [pin_location $a] $axis] - [lindex [pin_location $b] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [group_loads [lrange $sorted 0 [expr {$half - 1}]] $diameter $count] \
    [group_loads [lrange $sorted $half end] $diameter $count]]
}

# Give the clock sinks of every slow net their own buffers, one for each compact group
# Behind a clock gate whose registers are scattered, the tree builder draws leaf nets of 100 um
# and more and moves their buffers off the macros, so the wire alone sets the slew there.
proc split_slow_clock_nets {max_slew diameter count buffer rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set serial 0
  for {set round 0} {$round < $rounds} {incr round} {
    set slow {}
    foreach net [clock_nets [[$block findBTerm clk] getNet]] {
      if {[$net getFirstOutput] ne "NULL" && [sink_slew $net] > $max_slew} {
        lappend slow $net
      }
    }
    puts "clock: round $round, [llength $slow] clock nets with a sink slew over $max_slew ps"
    if {![llength $slow]} {
      break
    }
    foreach net $slow {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set groups [group_loads $loads $diameter $count]

      # Leave a net that an earlier round split already fitting, since another buffer in front only adds delay
      if {[llength $groups] == 1 && [string match clock_split_* [[[$net getFirstOutput] getInst] getName]]} {
        continue
      }
      foreach group $groups {
        set sx 0
        set sy 0
        foreach iterm $group {
          lassign [pin_location $iterm] x y
          incr sx $x
          incr sy $y
        }
        set location [list [expr {double($sx) / [llength $group] / $dbu}] [expr {double($sy) / [llength $group] / $dbu}]]
        set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $pins -location $location \
          -buffer_name clock_split_$serial -net_name clock_split_net_$serial
        incr serial
      }
    }
    detailed_placement
    update_clock_timing
  }
  return $serial
}

# Print the worst clock slew at register, gate and macro pins
proc report_clock_slew {limit} {
  set worst 0.0
  set worst_pin none
  set over 0
  set count 0
  foreach net [clock_nets [[[ord::get_db_block] findBTerm clk] getNet]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $name]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      incr count
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  puts [format "clock slew: %d sink pins, worst %.1f ps at %s, %d over %g ps" $count $worst $worst_pin $over $limit]
}

# Late clock arrival at a pin, in ps
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Collect the clock pins of the macros
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

# Check that every load of a net is a macro clock pin
proc drives_macros_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

# Delay the macro clock pins that arrive early, one buffer beside the pin at a time
# The builder balances the macros against the clock gates, not against the registers below
# them, so some macros are clocked up to 150 ps before the registers. A buffer that leaves
# the pin further from the target than before is taken out again.
proc balance_macro_clocks {target tolerance max_rounds buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [macro_clock_pins]
  set added 0
  set serial 0
  set done {}
  for {set round 0} {$round < $max_rounds} {incr round} {
    set delayed {}
    foreach iterm $pins {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {$name in $done || $arrival >= $target - $tolerance} {
        continue
      }
      lassign [pin_location $iterm] x y
      insert_buffer -buffer_cell $buffer -net [get_nets [[$iterm getNet] getName]] -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name macro_delay_$serial -net_name macro_delay_net_$serial
      lappend delayed [list $iterm $name [[[$iterm getNet] getFirstOutput] getInst] $arrival]
      incr serial
      incr added
    }
    if {![llength $delayed]} {
      break
    }
    update_clock_timing

    # Take out the buffers that overshot
    set undone 0
    foreach entry $delayed {
      lassign $entry iterm name inst before
      set after [get_property [get_pins $name] arrival_max_rise]
      if {abs($after - $target) <= abs($before - $target)} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      $iterm disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      $iterm connect $input
      lappend done $name
      incr undone
      incr added -1
    }
    puts "clock: round $round delayed [expr {[llength $delayed] - $undone}] macro clock pins, $undone taken back"
    if {$undone} {
      update_clock_timing
    }
  }
  return $added
}

# Move late macro clock pins up the tree
# The builder balances the macros before the split steps, which then put a buffer beside
# each macro clock pin (25 fF) and more buffers above it, so some macro pins arrive
# up to 120 ps late. The buffer that feeds only macro clock pins moves to a nearby tree
# net that arrives earlier by the excess. A move that leaves the pin further from the
# target than before is taken back.
proc advance_macro_clocks {root target tolerance reach} {
  set block [ord::get_db_block]
  set reach_dbu [expr {round($reach * [$block getDbUnitsPerMicron])}]

  # Leave out the nets that feed macro clock pins, since each pin adds 25 fF
  set taps {}
  foreach tap [tree_taps $root] {
    set macro_load 0
    foreach load [[lindex $tap 0] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set macro_load 1
      }
    }
    if {!$macro_load} {
      lappend taps $tap
    }
  }
  set moves {}
  foreach iterm [macro_clock_pins] {
    set arrival [pin_arrival $iterm]
    set excess [expr {$arrival - $target}]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$excess <= $tolerance || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || ![drives_macros_only $net]} {
      continue
    }
    set mover [[$driver getInst] findITerm A]
    if {[lsearch -index 0 $moves $mover] >= 0} {
      continue
    }
    set wanted [expr {[pin_arrival $mover] - $excess}]
    lassign [[$driver getInst] getLocation] buffer_x buffer_y
    set best {}
    foreach tap $taps {
      lassign $tap tap_net tap_arrival x y
      if {abs($x - $buffer_x) + abs($y - $buffer_y) > $reach_dbu || $tap_net eq [$mover getNet]} {
        continue
      }
      set error [expr {abs($tap_arrival - $wanted)}]
      if {$best eq {} || $error < [lindex $best 1]} {
        set best [list $tap_net $error]
      }
    }
    if {$best eq {} || [lindex $best 1] >= $excess} {
      continue
    }
    set from [$mover getNet]
    $mover disconnect
    $mover connect [lindex $best 0]
    lappend moves [list $mover $from $iterm $arrival]
    puts [format "clock: %s moved to %s, %.1f ps late" [[$driver getInst] getName] [[lindex $best 0] getName] $excess]
  }
  update_clock_timing

  # Take back the moves that overshot
  set undone 0
  foreach move $moves {
    lassign $move mover from iterm before
    if {abs([pin_arrival $iterm] - $target) <= abs($before - $target)} {
      continue
    }
    $mover disconnect
    $mover connect $from
    incr undone
  }
  if {$undone} {
    update_clock_timing
  }
  puts "clock: [expr {[llength $moves] - $undone}] macro clock buffers moved up the tree, $undone taken back"
  return [expr {[llength $moves] - $undone}]
}

# Delay the leaves whose registers are clocked early
# Below a clock gate the builder ends some leaves one or two levels above the others, so
# their registers are clocked up to 40 ps before the mean. The registers of such a leaf
# get a buffer of their own at their centroid, one per round. A buffer that leaves the
# registers further from the target than before is taken out again.
proc delay_early_leaves {root target tolerance max_rounds buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set serial 0
  set done {}
  for {set round 0} {$round < $max_rounds} {incr round} {
    set delayed {}
    foreach net [clock_nets $root] {
      if {[$net getName] in $done} {
        continue
      }
      set registers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
          lappend registers $iterm
        }
      }
      if {![llength $registers]} {
        continue
      }
      set arrival [mean_arrival [lmap iterm $registers {$iterm getInst}]]
      if {$arrival >= $target - $tolerance} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $registers {
        lassign [pin_location $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set location [list [expr {double($sum_x) / [llength $registers] / $dbu}] [expr {double($sum_y) / [llength $registers] / $dbu}]]
      set pins [lmap iterm $registers {get_pins [[$iterm getInst] getName]/CLK}]
      insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $pins -location $location \
        -buffer_name leaf_delay_$serial -net_name leaf_delay_net_$serial
      lappend delayed [list $net [[[lindex $registers 0] getNet] getFirstOutput] $registers $arrival]
      incr serial
      incr added
    }
    if {![llength $delayed]} {
      break
    }
    update_clock_timing

    # Take out the buffers that overshot
    set undone 0
    foreach entry $delayed {
      lassign $entry net output registers before
      set after [mean_arrival [lmap iterm $registers {$iterm getInst}]]
      if {abs($after - $target) <= abs($before - $target)} {
        continue
      }
      set inst [$output getInst]
      set inserted [$output getNet]
      foreach iterm $registers {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $inserted
      lappend done [$net getName]
      incr undone
      incr added -1
    }
    puts "clock: round $round delayed [expr {[llength $delayed] - $undone}] early leaves, $undone taken back"
    if {$undone} {
      update_clock_timing
    }
  }
  return $added
}

# Centre of a list of pins, in database units
proc pins_centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {max(1, [llength $iterms])}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Place a clock buffer and give it an output net
proc add_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Drive the loads in groups, one buffer at the centre of each group
# The loads leave their nets. The new buffers' inputs are returned, still unconnected, as
# the loads of the level above.
proc build_clock_level {loads count diameter master prefix} {
  set inputs {}
  foreach group [group_loads $loads $diameter $count] {
    lassign [pins_centroid $group] x y
    set buffer [add_clock_buffer $master ${prefix}_[llength $inputs] $x $y]
    set net [[$buffer findITerm Y] getNet]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# Give a clock gate the levels that its registers need
# Levels are added below the gate until it drives at most top_count loads within
# top_diameter, and the gate then stands at the centre of them. Returns the depth.
proc build_gate_branch {gate levels direct top master} {
  set net [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set depth 0
  foreach {count diameter} $levels {
    lassign [expr {$depth == 0 ? $direct : $top}] top_count top_diameter
    if {[llength [group_loads $loads $top_diameter $top_count]] == 1} {
      break
    }
    set name [string map {. _ \\ {} [ _ ] _} [$gate getName]]
    set loads [build_clock_level $loads $count $diameter $master ${name}_leaf_$depth]
    incr depth
  }
  if {$depth} {
    foreach iterm $loads {
      $iterm connect $net
    }
  }
  lassign [pins_centroid $loads] x y
  $gate setLocation $x $y
  return $depth
}

# Latency of a clock gate's branch, from its clock pin to the mean of its registers, in ps
proc gate_latency {gate} {
  set registers [registers_below [[$gate findITerm GCLK] getNet]]
  if {![llength $registers]} {
    return 0.0
  }
  return [expr {[mean_arrival $registers] - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
}

# Hang each macro clock pin on the free tree through a buffer of its own
# The buffer takes its clock from the nearest net that feeds a leaf buffer, so that it
# stands where the leaf buffers stand and the pin arrives with the registers.
proc hang_macro_clocks {pins master} {
  set block [ord::get_db_block]
  set feeds {}
  foreach net [tree_nets [[$block findBTerm clk] getNet]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend feeds [list [[[$driver getInst] findITerm A] getNet] {*}[[$driver getInst] getLocation]]
        break
      }
    }
  }
  set serial 0
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    set best {}
    foreach feed $feeds {
      lassign $feed net feed_x feed_y
      set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    set buffer [add_clock_buffer $master macro_clock_$serial $x $y]
    [$buffer findITerm A] connect [lindex $best 0]
    $iterm connect [[$buffer findITerm Y] getNet]
    incr serial
  }
  return $serial
}

# Split a clock gate whose registers lie far apart into copies, one for each compact group
# Each copy takes the gate's clock and enables and drives one group, so that no branch
# needs a long net from its gate. Returns the number of copies added.
proc clone_clock_gate {gate count diameter} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [group_loads $loads $diameter $count]
  set added 0
  foreach group [lrange $groups 1 end] {
    incr added
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$added]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$output getName]_copy_$added]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [pins_centroid $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  lassign [pins_centroid [lindex $groups 0]] x y
  $gate setLocation $x $y
  return $added
}

# Earliest and latest late arrival over a list of clock pins, with the pins
proc arrival_extremes {iterms} {
  set first 1
  foreach iterm $iterms {
    set arrival [pin_arrival $iterm]
    if {$first || $arrival > $latest} {
      set latest $arrival
      set latest_pin $iterm
    }
    if {$first || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $iterm
    }
    set first 0
  }
  return [list $earliest $earliest_pin $latest $latest_pin]
}

# Clock skew as the clock check measures it, with the late and the early pin that set it
# The larger of the register spread and the spread between macro clock pins and registers.
proc clock_skew_extremes {registers macros} {
  lassign [arrival_extremes $registers] rmin rmin_pin rmax rmax_pin
  set pairs [list [list [expr {$rmax - $rmin}] $rmax_pin $rmin_pin]]
  if {[llength $macros]} {
    lassign [arrival_extremes $macros] mmin mmin_pin mmax mmax_pin
    lappend pairs [list [expr {$rmax - $mmin}] $rmax_pin $mmin_pin] [list [expr {$mmax - $rmin}] $mmax_pin $rmin_pin]
  }
  return [lindex [lsort -real -decreasing -index 0 $pairs] 0]
}

# Clock pins of every register
proc register_clock_pins {} {
  return [lmap inst [[ord::get_db_block] getInsts] \
    {expr {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [continue]}}]
}

# Take the builder's leaf buffers down to a smaller size
# The builder makes every buffer of the free tree a BUFx16f. On the ninth pass the 255 that
# drive registers or gates took 2.54 of the clock network's 5.11 mW in the workload, 1.65 mW
# of it internal power; a BUFx8 takes about half the internal energy a transition at TT and
# a third of the input capacitance. Returns the number of buffers resized.
proc downsize_clock_leaves {root master} {
  set smaller [[ord::get_db] findMaster $master]
  set resized 0
  foreach net [clock_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "BUFx16f_ASAP7_75t_L"} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      [$driver getInst] swapMaster $smaller
      incr resized
    }
  }
  return $resized
}
