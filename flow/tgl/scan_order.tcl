# Kurnool-TGL scan chain order after the clock tree

# Find the scan input that a net reaches, through buffers
proc scan_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# Find the pin where a scan output's own path begins
# Walking back from the port, the path stays the port's own while each net has one load.
# The pin returned is the load, a buffer input or the port itself, on the first net that
# also feeds something else, so that moving it leaves every functional load in place.
proc port_side {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set side port
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $side
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $side
    }
    set input [$inst findITerm A]
    set side $input
    set net [$input getNet]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads + [llength [$net getBTerms]] > 1} {
      return $side
    }
  }
}

# Move a pin or port to another net, through the timer
proc move_pin {pin from to} {
  disconnect_pin [get_nets [$from getName]] $pin
  connect_pin [get_nets [$to getName]] $pin
}

# Map each input pin but the scan inputs to the instance that drives its net
proc functional_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    set name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        dict set drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name
      }
    }
  }
  return $drivers
}

# Reorder each chain by the clock tree's leaves
# Once the tree stands, each chain keeps its flops, its two halves and its port buffers,
# and within each half the flops of one leaf net follow each other, so that most shift
# paths share their clock up to the last buffer. A reset synchronizer's stages keep the lead.
proc restitch_chains_by_clock {count report} {
  set block [ord::get_db_block]
  set out [open $report w]
  set moved 0
  set before [functional_drivers]
  set port_paths {}
  for {set chain 0} {$chain < $count} {incr chain} {

    # Walk the chain
    set first [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set head [$first getNet]
    set order {}
    set iterm $first
    while {$iterm ne "NULL"} {
      lappend order [$iterm getInst]
      set iterm [scan_successor [[[$iterm getInst] findITerm QN] getNet]]
    }
    set tail [[[lindex $order end] findITerm QN] getNet]

    # Order each half by leaf net
    set lead {}
    while {[llength $order] && [string match *sync_stage* [string map {\\ {}} [[lindex $order 0] getName]]]} {
      lappend lead [lindex $order 0]
      set order [lrange $order 1 end]
    }
    set entries [lmap inst $order {
      set box [$inst getBBox]
      list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [list $inst]
    }]
    set half [expr {[llength $entries] / 2}]
    set north [order_by_branch [lrange $entries 0 [expr {$half - 1}]] 0]
    set south [order_by_branch [lrange $entries $half end] 1]
    set flops [concat $lead [lmap entry [concat $north $south] {lindex $entry 2 0}]]

    # Connect each scan input to the flop before it
    set edits {}
    set net $head
    foreach inst $flops {
      lappend edits [list $inst $net]
      set net [[$inst findITerm QN] getNet]
    }
    set last $net
    foreach edit $edits {
      lassign $edit inst net
      set input [$inst findITerm SI]
      if {[$input getNet] ne $net} {
        move_pin [get_pins [$inst getName]/SI] [$input getNet] $net
        incr moved
      }
    }

    # Move the start of the scan output's own path to the last flop
    set port "scan_out\[$chain\]"
    if {$last ne $tail} {
      set side [port_side $port]
      if {$side eq "port"} {
        move_pin [get_ports [string map {[ \\[ ] \\]} $port]] [[$block findBTerm $port] getNet] $last
      } else {
        lappend port_paths [[$side getInst] getName]/[[$side getMTerm] getName]
        move_pin [get_pins [lindex $port_paths end]] [$side getNet] $last
      }
    }
    puts $out "chain $chain scan_in\[$chain\] -> $port length [llength $flops] inverting"
    foreach inst $flops {
      puts $out "  [$inst getName]"
    }
  }
  close $out

  # Stop if any functional load has a new driver
  set after [functional_drivers]
  dict for {pin driver} $before {
    if {[dict get $after $pin] ne $driver && $pin ni $port_paths} {
      error "scan: the chain reorder moved $pin from $driver to [dict get $after $pin]"
    }
  }
  puts "scan: $moved scan inputs moved to follow the clock tree's leaves, [llength $port_paths] scan output paths\
    moved, no functional load changed, map in $report"
  return $moved
}
