# Extraction of the routed wires

# Extract the routed wires and time on them at both corners
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/$name.spef
  }
}
