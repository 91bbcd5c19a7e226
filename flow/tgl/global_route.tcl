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

# Move the far loads of a detoured clock net to a copy of its driver
# The global router can detour a clock net that spans tens of microns: on the ninth pass a
# BUFx16f's net to 16 leaf buffers over 60 um reached its far leaves through 55 ps of wire
# on the global route's parasitics, against 24 ps on the eighth pass's route of the same
# tree, and those leaves' registers were clocked about 37 ps late on the extracted layout.
# For each buffer-driven clock net, the loads that the wire reaches more than `limit` ps
# after the driver move to a copy of the driver at their centre, fed from the driver's
# own input net, so that they skip the detour. Returns the number of copies.
proc split_detoured_clock_nets {root limit} {
  set block [ord::get_db_block]
  set copies 0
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
    set inst [$driver getInst]
    set parent [[$inst findITerm A] getNet]
    lassign [pins_centroid $far] x y
    set copy [add_clock_buffer [[$inst getMaster] getName] clock_detour_$copies $x $y]
    [$copy findITerm A] connect $parent
    foreach iterm $far {
      $iterm disconnect
      $iterm connect [[$copy findITerm Y] getNet]
    }
    puts [format "clock: %d loads of %s reached over %.1f ps of wire, moved to %s" \
      [llength $far] [$net getName] $limit [$copy getName]]
    incr copies
  }
  return $copies
}

# Give the far loads of a detoured clock net a driver of their own
# The routed skew follows the few clock nets that the global router detours: on the
# ninth pass two nets reached eleven leaf buffers through up to 57 ps of wire on these
# parasitics, and the extracted skew was 88.9 ps. On the eighth pass's extracted layout
# every clock wire stayed under 26 ps, so 35 ps marks a detour.
set registers [register_clock_pins]
puts [format "route: clock skew %.1f ps at SS on the global route" [lindex [clock_skew_extremes $registers [macro_clock_pins]] 0]]
set detours [split_detoured_clock_nets [[[ord::get_db_block] findBTerm clk] getNet] 35.0]
puts "route: $detours clock drivers copied for detoured loads"
detailed_placement

# Route again and repair in a session of its own
# After the copies were made in this session, the resizer stopped with EST-0104
# (inconsistent parasitics state), whether the route was redone incrementally or whole.
save_stage global_route_clock
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/tgl/global_route_repair.tcl >@ stdout 2>@ stderr
