# Kurnool-TGL floorplan

source flow/tgl/setup.tcl
read_views
read_verilog $::env(BUILD)/synth.v
link_design $::env(TOP)
set_parasitics
set_cell_rules
read_sdc $::env(SDC)

# Outline and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# Snap a coordinate up to the macro grid
# 0.432 um is a whole number of sites (0.054) and of M5 tracks (0.048), and 2.16 um is a
# whole number of rows (0.27) and of M4 tracks (0.048), so macro pins land on tracks.
proc snap {value step} {
  return [expr {ceil(round($value / $step * 1e6) / 1e6) * $step}]
}

# Find a macro by its place in the hierarchy
# The database escapes the brackets of generate blocks, which the prefix leaves out.
proc macro {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      return $inst
    }
  }
  error "no macro under $prefix"
}

# Place a macro, fixed, at a lower-left corner
proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts [format "macro %-48s %-7s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

# North band: four face-to-face pairs, west to east
# Each pair shares one pin channel: MY west of it, R0 east of it. Pool columns stack the
# head macro over the overflow macro, and the task table sits nearest the east edge.
# Back-to-back macros stand closer than their two 2 um row halos, so no sliver of
# rows is left between them.
set pin_channel 15.0
set back_gap 3.456
set west_strip 40.0
set stack_gap 2.16
set pool_height [ord::dbu_to_microns [[[macro {u_tracker.u_pool.g_bank[0].u_head.}] getMaster] getHeight]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set north_y [expr {$core_margin + floor(($core_top - 2.0 - 2 * $pool_height - $stack_gap - $core_margin) / 2.16) * 2.16}]
set columns {
  {u_tracker.u_pool.g_bank[0]. u_tracker.u_pool.g_bank[1].}
  {u_tracker.u_pool.g_bank[2]. u_tracker.u_pool.g_bank[3].}
  {u_task_table.g_bank[0]. u_task_table.g_bank[1].}
  {u_task_table.g_bank[2]. u_task_table.g_bank[3].}
}
set x [snap [expr {$core_margin + $west_strip}] 0.432]
set channels {}
foreach pair $columns {
  set orient MY
  foreach pattern $pair {
    if {[string first u_task_table $pattern] == 0} {
      put [macro $pattern] $x $north_y $orient
      set width [ord::dbu_to_microns [[[macro $pattern] getMaster] getWidth]]
    } else {
      set overflow [macro ${pattern}u_overflow.]
      set head [macro ${pattern}u_head.]
      set height [ord::dbu_to_microns [[$overflow getMaster] getHeight]]
      put $overflow $x $north_y $orient
      put $head $x [snap [expr {$north_y + $height + $stack_gap}] 2.16] $orient
      set width [ord::dbu_to_microns [[$head getMaster] getWidth]]
    }
    if {$orient eq "MY"} {
      lappend channels [expr {$x + $width}]
      set x [snap [expr {$x + $width + $pin_channel}] 0.432]
      set orient R0
    } else {
      set x [snap [expr {$x + $width + $back_gap}] 0.432]
    }
  }
}

# South band: counter banks east of the walker lanes, then the launch queues
# The counter banks form two face-to-face pairs in a row. The queue macros stack two
# high in one pair, so the arbiter and the launch registers keep the east end.
set east_strip 36.0
set queue_width [ord::dbu_to_microns [[[macro {u_launch.g_queue[0].}] getMaster] getWidth]]
set queue_height [ord::dbu_to_microns [[[macro {u_launch.g_queue[0].}] getMaster] getHeight]]
set counter_width [ord::dbu_to_microns [[[macro {u_tracker.g_counter[0].}] getMaster] getWidth]]
set counter_height [ord::dbu_to_microns [[[macro {u_tracker.g_counter[0].}] getMaster] getHeight]]
set small_channel 9.0
set south_height [expr {$north_y - $core_margin}]
set queue_x1 [snap [expr {$die_width - $core_margin - $east_strip - 2 * $queue_width - $small_channel}] 0.432]
set queue_x2 [snap [expr {$queue_x1 + $queue_width + $small_channel}] 0.432]
set queue_y1 [snap [expr {$core_margin + ($south_height - 2 * $queue_height - $stack_gap) / 2}] 2.16]
set queue_y2 [snap [expr {$queue_y1 + $queue_height + $stack_gap}] 2.16]
put [macro {u_launch.g_queue[0].}] $queue_x1 $queue_y2 MY
put [macro {u_launch.g_queue[1].}] $queue_x2 $queue_y2 R0
put [macro {u_launch.g_queue[2].}] $queue_x1 $queue_y1 MY
put [macro {u_launch.g_queue[3].}] $queue_x2 $queue_y1 R0
set counter_pitch [expr {2 * $counter_width + $small_channel + $back_gap}]
set counter_x [snap [expr {$queue_x1 - 6.0 - 2 * $counter_pitch}] 0.432]
set counter_y [snap [expr {$core_margin + ($south_height - $counter_height) / 2}] 2.16]
foreach bank {0 1 2 3} orient {MY R0 MY R0} {
  put [macro "u_tracker.g_counter\[$bank\]."] $counter_x $counter_y $orient
  if {$orient eq "MY"} {
    set counter_x [snap [expr {$counter_x + $counter_width + $small_channel}] 0.432]
  } else {
    set counter_x [snap [expr {$counter_x + $counter_width + $back_gap}] 0.432]
  }
}

# Rows: cut around macros, then taps
# Welltaps every 25 um keep every cell within the 30 um tap distance.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0

# Expand a bus from one bit to another
proc bits {name first last} {
  set step [expr {$last >= $first ? 1 : -1}]
  set names {}
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Place pins in order along an edge, on the layer's tracks
# West and east pins run north to south on M4, south and north pins west to east on M5.
proc place_edge {edge layer start pitch names} {
  global die_width die_height
  set track 0.048
  set offset 0.012
  # Centre each pin half its length inside the die edge, so that the pin lies within the die
  set inset 0.096
  set position $start
  foreach name $names {
    set snapped [expr {$offset + round(($position - $offset) / $track) * $track}]
    switch $edge {
      west {place_pin -pin_name $name -layer $layer -location [list $inset $snapped] -pin_size {0.192 0.024}}
      east {place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - $inset}] $snapped] -pin_size {0.192 0.024}}
      south {place_pin -pin_name $name -layer $layer -location [list $snapped $inset] -pin_size {0.024 0.192}}
      north {place_pin -pin_name $name -layer $layer -location [list $snapped [expr {$die_height - $inset}]] -pin_size {0.024 0.192}}
    }
    if {$edge eq "west" || $edge eq "east"} {
      set position [expr {$position - $pitch}]
    } else {
      set position [expr {$position + $pitch}]
    }
  }
  puts "pins $edge $layer [llength $names], from $start at $pitch um"
}

# West edge: enqueue port, then the status port, north to south
# The descriptor bits (enq_data[127:0]) stand highest, nearest the east-west bus over the macros.
set west_pins [concat {enq_valid enq_ready} [bits enq_data 0 255] {stat_ready stat_valid} [bits stat_data 0 63]]
place_edge west M4 [expr {$die_height - 8.0}] 0.432 $west_pins

# East edge, south half: launch, credit and completion ports, north to south
set east_pins [concat launch_valid [bits launch_task 9 0] [bits launch_wgs 9 0] [bits launch_desc 127 0] \
  credit_return comp_ready [bits comp_valid 1 0] [bits comp_task 19 0]]
place_edge east M4 [expr {$die_height / 2 - 2.0}] 0.384 $east_pins

# South edge: scan, then memory test, west to east
set south_pins [concat scan_en [bits scan_in 0 15] [bits scan_out 0 15] bist_mode bist_done bist_fail \
  [bits bist_fail_macro 0 4]]
place_edge south M5 40.0 0.96 $south_pins

# South edge: clock and reset at the middle of the register band
# Nearly every register lies in the south band, so the tree's root sits there and the
# clock needs no trunk down from the north edge.
place_edge south M5 [expr {$die_width / 2 - 0.48}] 0.96 {clk rst_n}

# Power grid
source flow/tgl/pdn.tcl

# Check and save
if {[check_macros]} {
  error "illegal macro placement"
}
report_design_area
dump_layout $::env(BUILD)/floorplan.rects
save_stage floorplan
