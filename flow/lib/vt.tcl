# Threshold-voltage share

# Swap SLVT cells with the most setup slack to LVT until at most the given share is SLVT
# SLVT and LVT cells share footprints, so the swap needs no legalization.
proc limit_slvt {max_pct} {
  set total 0
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      set slack 1.0
      foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
      lappend candidates [list [$inst getName] [$master getName] $slack]
    }
  }
  set excess [expr {[llength $candidates] - int($total * $max_pct / 100.0)}]
  if {$excess <= 0} {
    puts "SLVT share within $max_pct%: [llength $candidates] of $total"
    return
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    if {$swapped >= $excess} {
      break
    }
    lassign $candidate name master slack
    regsub {_SL$} $master {_L} lvt
    replace_cell [get_cells $name] [lindex [get_lib_cells $lvt] 0]
    incr swapped
  }
  puts "SLVT share steered to $max_pct%: $swapped cells moved to LVT"
}
