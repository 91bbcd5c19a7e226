# Technology and timing views

# Read LEFs, Liberty per corner and the RC model
proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }

  # Slow and fast corners, repaired together
  define_corners slow fast
  foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# Set layer and wire parasitics
# M8 and M9 get the extraction rules' resistance, which the platform leaves out and
# which the grid analysis needs.
proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

  # Estimate clock wires on M5, not at the platform's 51 ohm/um average
  set_wire_rc -clock -layer M5
}

# Bar cells from repair
# The hold buffers (HB*xp67) are freed from the platform's xp bar, since macro inputs
# need several of them each.
proc set_cell_rules {} {
  foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet $pattern]
  }
  unset_dont_use [get_lib_cells -quiet HB*xp67_ASAP7_75t_*]
}

# Open a stage's database with its constraints
proc load_stage {name} {
  read_views
  read_db $::env(BUILD)/$name.odb
  set_parasitics
  set_cell_rules

  # Take port budgets from the built tree in every stage after it
  if {$name ni {floorplan global_place place}} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC)
}

# Save a stage's database
proc save_stage {name} {
  write_db $::env(BUILD)/$name.odb
  puts "saved $::env(BUILD)/$name.odb"
}
