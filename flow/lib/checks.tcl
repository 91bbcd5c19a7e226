# Layout checks shared by stages

# Count macros that are unplaced, outside the core, off the grid or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [ord::microns_to_dbu 0.001]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set errors 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      puts "check macro $name: not fixed"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
        || [$box yMax] > [$core yMax]} {
      puts "check macro $name: outside the core"
      incr errors
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "check macro $name: off the manufacturing grid"
      incr errors
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "check macro $name: orientation [$inst getOrient], not upright"
      incr errors
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {$a eq $b || [$a getName] > [$b getName]} {
        continue
      }
      set p [$a getBBox]
      set q [$b getBBox]
      if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
        puts "check macro [$a getName]: overlaps [$b getName]"
        incr errors
      }
    }
  }
  puts "check macros: [llength $macros] macros, $errors errors"
  return $errors
}
