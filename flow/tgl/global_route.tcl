# Kurnool-TGL global routing

source flow/tgl/setup.tcl
source flow/lib/clock.tcl
load_stage cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Write each layer's use of its tracks by the global route's guides, in square windows
# A guide one global cell wide stands for one track, so its length over the window's
# track length gives the share of the window's tracks that the route takes.
proc write_guide_usage {file window layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set size [expr {round($window * $dbu)}]
  foreach name $layers {
    set layer [[$block getTech] findLayer $name]
    set horizontal([$layer getName]) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set pitch([$layer getName]) [$layer getPitch]
  }
  array set length {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set name [[$guide getLayer] getName]
      if {![info exists pitch($name)]} {
        continue
      }
      set box [$guide getBox]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      set across [expr {$horizontal($name) ? $y2 - $y1 : $x2 - $x1}]
      for {set i [expr {$x1 / $size}]} {$i * $size < $x2} {incr i} {
        for {set j [expr {$y1 / $size}]} {$j * $size < $y2} {incr j} {
          set dx [expr {min($x2, ($i + 1) * $size) - max($x1, $i * $size)}]
          set dy [expr {min($y2, ($j + 1) * $size) - max($y1, $j * $size)}]
          if {$dx <= 0 || $dy <= 0} {
            continue
          }
          set along [expr {$horizontal($name) ? double($dx) * $dy / $across : double($dy) * $dx / $across}]
          set key "$name $i $j"
          if {[info exists length($key)]} {
            set length($key) [expr {$length($key) + $along}]
          } else {
            set length($key) $along
          }
        }
      }
    }
  }
  set out [open $file w]
  set die [$block getDieArea]
  puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach key [lsort [array names length]] {
    lassign $key name i j
    set usage [expr {$length($key) * $pitch($name) / double($size) / $size}]
    puts $out [format "%s %d %d %d %d %.3f" $name [expr {$i * $size}] [expr {$j * $size}] \
      [expr {($i + 1) * $size}] [expr {($j + 1) * $size}] $usage]
  }
  close $out
}

# Hold back routing resources for detailed routing
# Every M1 pin lands on M2 through a via and often jogs on M3, and the global router
# counts neither, so those two layers keep more in reserve than the upper ones.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# Global route
pin_access
global_route -congestion_report_file $::env(BUILD)/congestion.rpt -verbose
write_guide_usage $::env(BUILD)/guide_usage.txt 10.0 {M2 M3 M4 M5 M6 M7}
estimate_parasitics -global_routing
report_stage global_route

# Check that an axis-parallel segment keeps clear of every macro and its keep-out
proc clear_of_macros {x1 y1 x2 y2 macros} {
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set bottom [expr {min($y1, $y2)}]
  set top [expr {max($y1, $y2)}]
  foreach box $macros {
    lassign $box xmin ymin xmax ymax
    if {$right > $xmin && $left < $xmax && $top > $ymin && $bottom < $ymax} {
      return 0
    }
  }
  return 1
}

# Give the far loads of a detoured clock net a branch of their own
# The clock stage balances the tree on placement estimates that do not see the macros, and
# the global router takes a clock net whose loads lie in two channels round the macros
# between them: on the eleventh pass a level-3 net reached leaf buffers across two pool
# macros through 61 to 66 ps of wire, and a copy of the driver fed from that same net did
# not help. The far loads (over `limit` ps of wire from the driver) move to a copy of the
# driver, fed by copies of its ancestors from the nearest ancestor net whose driver reaches
# them by an L-shaped path clear of the macros. The copies stand along that path, so the
# branch keeps the depth and the buffers of the tree. Returns the number of branches.
proc branch_detoured_clock_loads {root limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepout [expr {round(1.0 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    }
  }
  set branches 0
  foreach net [clock_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set source [pin_arrival $driver]
    set loads {}
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[pin_arrival $iterm] - $source > $limit} {
          lappend far $iterm
        }
      }
    }
    if {![llength $far] || [llength $far] == [llength $loads]} {
      continue
    }
    lassign [pins_centroid $far] far_x far_y

    # Find the nearest ancestor that reaches the far loads clear of the macros
    set chain [list [$driver getInst]]
    set feed {}
    while {1} {
      set input [[lindex $chain end] findITerm A]
      set upper [[$input getNet] getFirstOutput]
      if {$upper eq "NULL" || ![regexp {^BUF} [[[$upper getInst] getMaster] getName]]} {
        break
      }
      lassign [[$upper getInst] getLocation] x y
      if {[clear_of_macros $x $y $far_x $y $macros] && [clear_of_macros $far_x $y $far_x $far_y $macros]} {
        set feed [list [$input getNet] $x $y $far_x $y]
        break
      }
      if {[clear_of_macros $x $y $x $far_y $macros] && [clear_of_macros $x $far_y $far_x $far_y $macros]} {
        set feed [list [$input getNet] $x $y $x $far_y]
        break
      }
      lappend chain [$upper getInst]
    }
    if {$feed eq {}} {
      puts "clock: [llength $far] far loads of [$net getName] have no ancestor clear of the macros"
      continue
    }
    lassign $feed feed_net x0 y0 corner_x corner_y

    # Place one copy per level along the path, the last at the far loads
    set first [expr {abs($corner_x - $x0) + abs($corner_y - $y0)}]
    set length [expr {$first + abs($far_x - $corner_x) + abs($far_y - $corner_y)}]
    set count [llength $chain]
    set upstream $feed_net
    for {set level [expr {$count - 1}]} {$level >= 0} {incr level -1} {
      set along [expr {double($count - $level) / $count * $length}]
      if {$along <= $first} {
        set fraction [expr {$first > 0 ? $along / $first : 1.0}]
        set x [expr {round($x0 + ($corner_x - $x0) * $fraction)}]
        set y [expr {round($y0 + ($corner_y - $y0) * $fraction)}]
      } else {
        set rest [expr {$length - $first}]
        set fraction [expr {$rest > 0 ? ($along - $first) / $rest : 1.0}]
        set x [expr {round($corner_x + ($far_x - $corner_x) * $fraction)}]
        set y [expr {round($corner_y + ($far_y - $corner_y) * $fraction)}]
      }
      set original [lindex $chain $level]
      set copy [add_clock_buffer [[$original getMaster] getName] clock_branch_${branches}_$level $x $y]
      [$copy findITerm A] connect $upstream
      set upstream [[$copy findITerm Y] getNet]
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $upstream
    }
    puts [format "clock: %d loads of %s reached over %.1f ps of wire, moved to a branch of %d buffers from %s" \
      [llength $far] [$net getName] $limit $count [$feed_net getName]]
    incr branches
  }
  return $branches
}

set registers [register_clock_pins]
puts [format "route: clock skew %.1f ps at SS on the global route" [lindex [clock_skew_extremes $registers [macro_clock_pins]] 0]]
set detours [branch_detoured_clock_loads [[[ord::get_db_block] findBTerm clk] getNet] 35.0]
puts "route: $detours clock branches for detoured loads"
detailed_placement

# Route again and repair in a session of its own
# After the copies were made in this session, the resizer stopped with EST-0104
# (inconsistent parasitics state), whether the route was redone incrementally or whole.
save_stage global_route_clock
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/tgl/global_route_repair.tcl >@ stdout 2>@ stderr
