# Buffer trees for static test inputs

# Drive every sink of a port's net through a placed buffer tree
# Sinks are split in halves, across the longer side of their bounding box, until a
# group has at most max_fanout pins, and a buffer is placed at each group's centre.
# The buffers are grouped the same way, level by level, up to the port.
proc build_fanout_tree {port max_fanout leaf_cell trunk_cell} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend sinks [list $x $y $iterm]
    }
  }
  set total [llength $sinks]
  set level 0
  set cell $leaf_cell
  while {[llength $sinks] > $max_fanout} {
    set drivers {}
    foreach group [split_group $sinks $max_fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set name "${port}_tree_${level}_[llength $drivers]"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $output
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $output
      }
      lappend drivers [list $x $y [$buffer findITerm A]]
    }
    set sinks $drivers
    set cell $trunk_cell
    incr level
  }
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    if {[$iterm getNet] ne $net} {
      $iterm connect $net
    }
  }
  puts "fanout: $port drives $total pins through $level levels of buffers"
}

# Split sinks in halves until each part has at most max pins
proc split_group {sinks max} {
  if {[llength $sinks] <= $max} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $max] \
    [split_group [lrange $sorted $half end] $max]]
}
