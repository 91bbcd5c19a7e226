# Kurnool-TGL scan insertion

# Swap every flop for its scan twin
# DFFHQNxN becomes SDFHxN (and DFFLQNxN SDFLxN): the same function with a scan mux,
# SE on scan_en and SI left for stitching. The kit has no scan flop with an
# asynchronous reset, so such flops keep their cell and stay out of the chains.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
      if {[string match DFF* $master]} {
        lappend kept [$inst getName]
      }
      continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    $scan setLocation {*}$location
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  foreach name $kept {
    puts "scan: $name kept out of the chains, no scan twin"
  }
}

# Return the net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# Find the flop that a synchronizer's first stage feeds, through an inverter if any
proc next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {$sink eq $inst || ![$iterm isInputSignal]} {
        continue
      }
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $sink
      }
      if {[regexp {^(INV|BUF)} $master]} {
        set next [[$sink findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "scan: no second stage after [$inst getName]"
}

# Order flops along a half strip, one clock branch after another
# A shift path between two branches sees their whole skew and the derate on both
# branches below their common point, so each branch's flops follow each other. The
# branches come in the order of their mean height, and the flops of each by height.
proc order_by_branch {flops descending} {
  set branches {}
  foreach flop $flops {
    set clock [[[lindex $flop 2 0] findITerm CLK] getNet]
    dict lappend branches [$clock getName] $flop
  }
  set keys {}
  dict for {branch members} $branches {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    lappend keys [list $branch [expr {double($sum) / [llength $members]}]]
  }
  set direction [expr {$descending ? "-decreasing" : "-increasing"}]
  set order {}
  foreach key [lsort -real $direction -index 1 $keys] {
    set order [concat $order [lsort -integer $direction -index 1 [dict get $branches [lindex $key 0]]]]
  }
  return $order
}

# Stitch the scan flops into chains by location
# The flops are cut into vertical strips of equal count, one a chain. Each chain runs
# north through the west half of its strip and back south through the east half, one
# clock branch at a time, so it starts and ends near the scan pins on the south edge.
# Every SDFH has only QN, so the data inverts at each stage. A reset synchronizer's two
# stages lead their chain, so the first stage feeds only the second.
proc stitch_scan_chains {count report} {
  set block [ord::get_db_block]
  set seconds {}
  foreach inst [$block getInsts] {
    if {[string match *sync_stage1* [string map {\\ {}} [$inst getName]]]} {
      dict set seconds $inst [next_flop $inst]
    }
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || $inst in [dict values $seconds]} {
      continue
    }
    set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    set members [list $inst]
    if {[dict exists $seconds $inst]} {
      lappend members [dict get $seconds $inst]
    }
    lappend flops [list $x $y $members]
  }

  # Cut into strips of equal flop count, west to east
  set flops [lsort -integer -index 0 $flops]
  set total [llength [concat {*}[lmap flop $flops {lindex $flop 2}]]]
  set strips {}
  set strip {}
  set filled 0
  set chain 0
  foreach flop $flops {
    lappend strip $flop
    incr filled [llength [lindex $flop 2]]
    if {$filled >= round(($chain + 1) * double($total) / $count) && $chain < $count - 1} {
      lappend strips $strip
      set strip {}
      incr chain
    }
  }
  lappend strips $strip

  # Order each strip and connect it
  set out [open $report w]
  set lengths {}
  set old_nets {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lindex $strips $chain]
    set half [expr {[llength $strip] / 2}]
    set north [order_by_branch [lrange $strip 0 [expr {$half - 1}]] 0]
    set south [order_by_branch [lrange $strip $half end] 1]
    set order {}
    set lead {}
    foreach flop [concat $north $south] {
      if {[llength [lindex $flop 2]] > 1} {
        set lead [concat $lead [lindex $flop 2]]
      } else {
        lappend order [lindex $flop 2 0]
      }
    }
    set order [concat $lead $order]

    set net [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
        [$inst findITerm QN] connect $net
      }
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {[$output getNet] ne "NULL"} {
      lappend old_nets [$output getNet]
    }
    $output disconnect
    $output connect $net
    lappend lengths [llength $order]
    puts $out "chain $chain scan_in\[$chain\] -> scan_out\[$chain\] length [llength $order] inverting"
    foreach inst $order {
      puts $out "  [$inst getName]"
    }
  }
  close $out

  # Remove the cells that held the scan outputs low
  # Synthesis drives the outputs from a tie cell through buffers. Each driver whose net has
  # lost every load goes, and then its own input net is checked in turn.
  set pending [lsort -unique [lmap net $old_nets {$net getName}]]
  set removed 0
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 0 || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  puts "scan: $removed cells that held the scan outputs low removed"
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts [format "scan: %d chains, %d to %d flops (spread %.2f%%), map in %s" $count $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $longest}] $report]
}
