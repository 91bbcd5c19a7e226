# Kurnool-TGL global routing

source flow/tgl/setup.tcl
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

# Keep slews 100 ps inside sign-off's 320 ps limit
# The routed slew of a net with many loads in a small box came out up to 1.42 times this
# estimate (76 loads at 323 ps on the fourth pass, 64 loads at 322.6 ps on the fifth, both
# estimated below the earlier target of 260 ps), and 320 / 1.42 is 225 ps.
set_max_transition 220 [current_design]

# Repair slew and capacitance on the routed wires, then timing, rerouting what moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
set scan_delays [repair_scan_hold $hold_margin HB1xp67_ASAP7_75t_L 3 global_routing]
puts "route: $scan_delays delay cells on scan inputs"
limit_slvt $slvt_max_pct
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/congestion_timing.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired

# Stop before detailed routing when setup misses by more than a tenth of the period
set worst [sta::worst_slack -max -corner slow]
if {$worst < -0.1 * $::env(PERIOD_PS)} {
  error "route: setup misses by [format %.1f [expr {-$worst}]] ps after global routing, so detailed routing would not pay"
}
save_stage global_route
