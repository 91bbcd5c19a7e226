# Kurnool-TGL finishing

source flow/tgl/setup.tcl
source flow/lib/eco.tcl
load_stage eco
set_propagated_clock [all_clocks]
time_inputs_at_budget

# Fill every row, decaps first
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database, the netlist and the DEF for streaming
# They are written before extraction, which drops the router's patches from the wires.
dump_layout $::env(BUILD)/final.rects
save_stage final
write_verilog -remove_cells $fill_cells $::env(BUILD)/final.v
write_def $::env(BUILD)/final.def

# Extract parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $::env(BUILD)/views
write_spef $::env(BUILD)/views/tgl.spef
read_spef -corner slow $::env(BUILD)/views/tgl.spef
read_spef -corner fast $::env(BUILD)/views/tgl.spef
report_stage final
