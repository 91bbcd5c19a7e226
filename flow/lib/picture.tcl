# Layout picture

# Write the outline, macros, cells and pins as rectangles for flow/picture.py
proc dump_layout {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  set die [$block getDieArea]
  puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name] || [$master isFiller]} {
      continue
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      set kind flop
    } elseif {[regexp {^(ICG|clkbuf)} $name] || [string match clkbuf* [$inst getName]]} {
      set kind clock
    } else {
      set kind cell
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  close $out
}
