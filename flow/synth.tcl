# Synthesis of tgl
yosys -import

set top $::env(TOP)
set out $::env(BUILD)
set period_ps $::env(PERIOD_PS)

# Read cells and macros as black boxes
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set macro_args {}
foreach macro $::env(MACROS) {
  lappend macro_args --blackboxed-module $macro
}
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$macro_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Map generic logic without ABC and without the kit's adder cells
# The stock FA/HA map and an area-first ABC pass miss 800 MHz at the slow corner, so
# adders stay as generic gates and ABC maps them once, for delay. State machines keep
# their encoding, so that every register keeps its RTL name and width.
synth -flatten -noabc -nofsm -top $top
opt -purge

# Name every flop after its RTL register
# The comparison with the RTL pairs registers by instance name, and every flop drives
# only an unnamed QN net, so the register's name moves from its wire to the flop.
splitnets
yosys rename -wire -move-to-cell t:*DFF*

# Map flops to the scan-ready DFFHQN family
# DFFHQx4 has no scan twin and the latches are not wanted, so both are barred here.
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

# Map logic for delay over every allowed threshold voltage
set lib_args {}
foreach lib $::env(LIB_SLOW) {
  lappend lib_args -liberty $lib
}
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use \
  -constr $out/abc.constr -D $period_ps

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUF)
check -assert -mapped

# Write the netlist and the cell counts
write_verilog -noexpr -nohex -nodec $out/synth.v
tee -o $out/synth_stat.txt stat {*}$lib_args {*}[concat {*}[lmap lib $::env(MACRO_LIBS) {list -liberty $lib}]]

# Count cells by kind and threshold voltage
proc count {pattern} {
  return [llength [split [string trim [tee -q -s result.string select -list {*}$pattern]] "\n"]]
}
set total [count t:*_ASAP7_75t_*]
set flops [count {t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_*}]
set gates [count t:ICG*_ASAP7_75t_*]
set buffers [count {t:BUFx*_ASAP7_75t_* t:TIE*_ASAP7_75t_*}]
set macros [count {t:fakeram* t:fakeregfile*}]
set slvt [count t:*_ASAP7_75t_SL]
set report [open $out/synth_cells.txt w]
puts $report [format "cells %d (flops %d, clock gates %d, logic %d, buffers and ties %d), macros %d" \
  $total $flops $gates [expr {$total - $flops - $gates - $buffers}] $buffers $macros]
puts $report [format "SLVT %d of %d cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / max($total, 1)}]]
close $report
