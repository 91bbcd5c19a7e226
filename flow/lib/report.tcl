# Stage reports

# Print the slow-corner setup and fast-corner hold figures
proc report_stage {name} {
  set out [open $::env(BUILD)/$name.rpt w]
  set cells [llength [get_cells *]]
  set area [expr {[rsz::design_area] * 1e12}]
  set wns_slow [sta::worst_slack -max -corner slow]
  set tns_slow [sta::total_negative_slack -max -corner slow]
  set hold_fast [sta::worst_slack -min -corner fast]
  set hold_slow [sta::worst_slack -min -corner slow]
  foreach line [list \
      "$name instances $cells" \
      [format "$name design area %.1f um2, utilization %.1f%%" $area [expr {100.0 * [rsz::utilization]}]] \
      [format "$name setup slow WNS %.1f ps TNS %.1f ps" [expr {min(0, $wns_slow)}] $tns_slow] \
      [format "$name worst setup slack slow %.1f ps" $wns_slow] \
      [format "$name worst hold slack fast %.1f ps slow %.1f ps" $hold_fast $hold_slow] \
      "$name [vt_share]"] {
    puts $line
    puts $out $line
  }
  close $out
  report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(BUILD)/$name.setup_ends.rpt
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $::env(BUILD)/$name.setup_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $::env(BUILD)/$name.hold_paths.rpt
}

# Count SLVT cells against every standard cell
proc vt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [format "SLVT %d of %d cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / max($total, 1)}]]
}
