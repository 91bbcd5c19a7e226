# Hold repair procedures

# Give scan inputs that miss hold a delay cell of their own
# A scan flop's QN drives its functional loads and the next flop's SI. The resizer's hold
# repair buffers the whole net, which the functional paths' setup forbids (RSZ-0064), so
# each failing SI pin gets a delay cell that drives it alone.
proc repair_scan_hold {margin cell max_rounds parasitics} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    set failing {}
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set pin [get_pins [$inst getName]/SI]
      if {[get_property $pin slack_min] < $margin} {
        lappend failing $inst
      }
    }
    foreach inst $failing {
      set pin [get_pins [$inst getName]/SI]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_hold_$total -net_name scan_hold_net_$total
      incr total
    }
    puts "scan hold: round $round, [llength $failing] scan inputs below $margin ps"
    if {![llength $failing]} {
      break
    }
    estimate_parasitics -$parasitics
  }
  return $total
}
