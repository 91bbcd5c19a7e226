# Kurnool-TGL hand-off views

source flow/tgl/setup.tcl
file mkdir $::env(BUILD)/views
set view $::env(VIEW)

# Abstract, constraints and netlist
if {$view eq "abstract"} {
  read_views
  read_db $::env(BUILD)/final.odb
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/tgl.lef
  write_sdc -no_timestamp $::env(BUILD)/views/tgl.sdc
  file copy -force $::env(BUILD)/final.v $::env(BUILD)/views/tgl.v
  exit
}

# Timing model of one corner, alone in its session
# With both corners loaded, the fast model takes the slow clock-to-output delays.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set libs [expr {$view eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Drop the input drivers from the model
# A driving cell on the clock port would be counted into every arc of the model.
set_drive 0 [all_inputs]
read_spef $::env(BUILD)/views/tgl.spef
write_timing_model -library_name tgl_$view $::env(BUILD)/views/tgl_$view.lib
