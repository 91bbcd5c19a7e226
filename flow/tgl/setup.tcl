# Kurnool-TGL block settings

source flow/lib/views.tcl
source flow/lib/report.tcl
source flow/lib/vt.tcl
source flow/lib/checks.tcl
source flow/lib/picture.tcl
source flow/lib/fanout.tcl
source flow/lib/clock.tcl

# Die outline
# Synthesis gives 9,880 um2 of cells (11,212 flops, 71,500 other cells), scan adds
# 0.07 um2 a flop and repair about a tenth, so about 11,800 um2 are placed beside
# 12,581 um2 of macros. At 52% utilization the core is about 47,000 um2, which at
# 1.6:1 is 276 x 171 um, and a 2.16 um margin gives a die of 280 x 175 um.
set die_width 280.0
set die_height 175.0
set core_margin 2.16

# Signal layers, with M8 and M9 left to the power grid
set signal_layers M2-M7
set clock_layers M4-M7

# Repair margins in ps
set hold_margin 10
set setup_margin 0
set slvt_max_pct 25
