# Threshold-voltage swaps on a routed layout

# Name of a cell's next flavor, slower or faster
# ASAP7 cells keep their footprint and pins across threshold voltages, so a swap on a
# routed layout needs no new routing.
proc vt_flavor {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? -1 : 1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex $order $index]
  if {[get_lib_cells -quiet $name] eq ""} {
    return ""
  }
  return $name
}

# Collect the data-path cells of each path end, from the endpoint back to its launch
# The list of path ends is read out first, since a later slack query can free it.
proc path_end_cells {ends} {
  set result {}
  foreach end $ends {
    set cells {}
    foreach pin [[$end path] pins] {
      set name [get_full_name $pin]
      if {[regexp {/(CLK|clk)$} $name]} {
        break
      }
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    lappend result [list [get_full_name [$end pin]] $cells]
  }
  return $result
}

# Worst setup slack through a cell's outputs, in ps
proc cell_setup_slack {name} {
  set slack 1e6
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

# Line of the ECO script that repeats a swap
proc swap_line {name master} {
  return "replace_cell \[get_cells {$name}\] \[lindex \[get_lib_cells $master\] 0\]"
}

# Mend hold by slower flavors on data paths with setup slack to spare
# Each round takes the failing endpoints, swaps the cell with the most setup slack on
# each path, and undoes a swap that brings setup below its floor.
proc swap_vt_for_hold {margin setup_floor max_rounds script} {
  set setup_floor [expr {min($setup_floor, [sta::worst_slack -max])}]
  set swapped 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    set ends [path_end_cells [find_timing_paths -path_delay min -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $margin]]
    puts "hold swap: round $round, [llength $ends] endpoints below $margin ps"
    if {![llength $ends]} {
      break
    }
    set progress 0
    foreach end $ends {
      lassign $end pin cells
      if {[get_property [get_pins $pin] slack_min] >= $margin} {
        continue
      }
      set best ""
      set best_slack [expr {$setup_floor + 20.0}]
      foreach cell $cells {
        set slower [vt_flavor [get_property [get_cells $cell] ref_name] slower]
        set slack [cell_setup_slack $cell]
        if {$slower ne "" && $slack > $best_slack} {
          set best $cell
          set best_slack $slack
        }
      }
      if {$best eq ""} {
        continue
      }
      set master [get_property [get_cells $best] ref_name]
      set slower [vt_flavor $master slower]
      replace_cell [get_cells $best] [lindex [get_lib_cells $slower] 0]
      if {[sta::worst_slack -max] < $setup_floor} {
        replace_cell [get_cells $best] [lindex [get_lib_cells $master] 0]
        continue
      }
      puts $script [swap_line $best $slower]
      incr swapped
      incr progress
    }
    if {!$progress} {
      break
    }
  }
  return $swapped
}

# Mend slew by a faster flavor of each driver whose loads see more than the limit
proc swap_vt_for_slew {limit script} {
  set drivers {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    if {[get_property $pin slew_max] > $limit} {
      set net [get_nets -quiet -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
  }
  set swapped 0
  foreach cell [lsort -unique $drivers] {
    set faster [vt_flavor [get_property [get_cells $cell] ref_name] faster]
    if {$faster ne ""} {
      replace_cell [get_cells $cell] [lindex [get_lib_cells $faster] 0]
      puts $script [swap_line $cell $faster]
      incr swapped
    }
  }
  puts "slew swap: [llength [lsort -unique $drivers]] drivers over $limit ps, $swapped swapped"
  return $swapped
}

# Mend setup by faster flavors on data paths with hold slack to spare
# SLVT stays within its share, and a swap that brings hold below its floor is undone.
proc swap_vt_for_setup {margin hold_floor max_pct max_rounds script} {
  set hold_floor [expr {min($hold_floor, [sta::worst_slack -min])}]
  regexp {SLVT ([0-9]+) of ([0-9]+)} [vt_share] -> slvt total
  set slvt_max [expr {int($total * $max_pct / 100.0)}]
  set swapped 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    set ends [path_end_cells [find_timing_paths -path_delay max -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $margin]]
    puts "setup swap: round $round, [llength $ends] endpoints below $margin ps"
    if {![llength $ends]} {
      break
    }
    set progress 0
    foreach end $ends {
      lassign $end pin cells
      if {[get_property [get_pins $pin] slack_max] >= $margin} {
        continue
      }
      foreach cell $cells {
        set master [get_property [get_cells $cell] ref_name]
        set faster [vt_flavor $master faster]
        set to_slvt [string match *_SL $faster]
        if {$faster eq "" || ($to_slvt && $slvt >= $slvt_max)} {
          continue
        }
        replace_cell [get_cells $cell] [lindex [get_lib_cells $faster] 0]
        if {[sta::worst_slack -min] < $hold_floor} {
          replace_cell [get_cells $cell] [lindex [get_lib_cells $master] 0]
          continue
        }
        puts $script [swap_line $cell $faster]
        incr slvt $to_slvt
        incr swapped
        incr progress
        if {[get_property [get_pins $pin] slack_max] >= $margin} {
          break
        }
      }
    }
    if {!$progress} {
      break
    }
  }
  return $swapped
}


# Narrow the clock skew by threshold-voltage swaps of clock drivers
# The skew is the larger of the register spread and the spread between macro clock pins and
# registers, at SS on the extracted wires, as the clock check measures it. Each step takes
# the pair of pins that sets it, and swaps the driver of the late pin's clock net to a faster
# flavor or the driver of the early pin's net to a slower one (going up the tree when the
# driver has no such flavor). A swap stays only if the skew narrows, setup and hold stay
# above their floors, and a slowed driver's loads stay within the clock slew bound; a driver
# that failed once is not tried again. Swaps change no wire, so the extraction still holds.
proc clock_driver_chain {iterm depth} {
  set chain {}
  set net [$iterm getNet]
  for {set level 0} {$level < $depth && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend chain [list [$inst getName] $net]
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

# Largest slew at any load of a net, buffer inputs included, in ps
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

proc swap_clock_vt_for_skew {max_skew setup_floor hold_floor max_slew max_swaps script} {
  set block [ord::get_db_block]
  set setup_floor [expr {min($setup_floor, [sta::worst_slack -max -corner slow])}]
  set hold_floor [expr {min($hold_floor, [sta::worst_slack -min])}]
  set registers [register_clock_pins]
  set macros [macro_clock_pins]
  set failed {}
  set swapped 0
  lassign [clock_skew_extremes $registers $macros] skew late early
  puts [format "skew swap: %.1f ps at the start, between %s and %s" $skew \
    [[$late getInst] getName]/[[$late getMTerm] getName] [[$early getInst] getName]/[[$early getMTerm] getName]]
  while {$skew > $max_skew && $swapped < $max_swaps} {
    set progress 0
    foreach {iterm direction} [list $late faster $early slower] {
      foreach link [clock_driver_chain $iterm 4] {
        lassign $link name net
        set master [[[$block findInst $name] getMaster] getName]
        set flavor [vt_flavor $master $direction]
        if {$flavor eq "" || "$name $direction" in $failed} {
          continue
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells $flavor] 0]
        lassign [clock_skew_extremes $registers $macros] new_skew new_late new_early
        set keep [expr {$new_skew < $skew - 0.05
                        && [sta::worst_slack -max -corner slow] >= $setup_floor
                        && [sta::worst_slack -min] >= $hold_floor
                        && ($direction eq "faster" || [net_load_slew $net] <= $max_slew)}]
        if {!$keep} {
          replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
          lappend failed "$name $direction"
          continue
        }
        puts $script [swap_line $name $flavor]
        puts [format "skew swap: %s to %s, skew %.1f ps" $name $flavor $new_skew]
        set skew $new_skew
        set late $new_late
        set early $new_early
        incr swapped
        set progress 1
        break
      }
      if {$progress} {
        break
      }
    }
    if {!$progress} {
      break
    }
  }
  puts [format "skew swap: %d swaps, %.1f ps at the end (aim %.1f ps)" $swapped $skew $max_skew]
  return $swapped
}

# Time the data inputs' hold at their budget
# The flow SDC repairs the inputs' hold as if their data came 10 ps early. A routed layout
# gets no new cell without a reroute, so the ECO stage and the final report time the
# inputs at the budget itself, from the same reference register as sign-off.
proc time_inputs_at_budget {} {
  set_input_delay {*}[at_mean_arrival clk] -min 0 [all_inputs -no_clocks]
}
