# Kurnool-TGL timing of one stage in one mode

source flow/tgl/setup.tcl
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
read_views
read_db $::env(BUILD)/$stage.odb
set_parasitics
if {$stage in {cts route final}} {
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
if {$stage in {cts route final}} {
  set_propagated_clock [all_clocks]
}
if {$stage in {route final}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_stage ${stage}_$mode
