# Kurnool-TGL block settings

source flow/lib/views.tcl
source flow/lib/report.tcl
source flow/lib/vt.tcl
source flow/lib/checks.tcl
source flow/lib/picture.tcl
source flow/lib/fanout.tcl
source flow/lib/hold.tcl

# Die outline
# The scan-inserted netlist holds 9,526 um2 of cells beside 12,581 um2 of macros, so 52%
# starting utilization gives a core of 42,513 um2. At 1.6:1 with a 2.16 um margin the die
# is 266.4 x 166.5 um, a core of 262.08 x 162.18 um (42,505 um2).
set die_width 266.4
set die_height 166.5
set core_margin 2.16

# Signal layers, with M8 and M9 left to the power grid
set signal_layers M2-M7
set clock_layers M4-M7

# Repair margins in ps
# The first pass repaired setup to 0 ps after the tree and lost 121.6 ps to the globally
# routed wires, then 27.5 ps more to the extracted layout, so each stage repairs with
# a margin for the wires still ahead of it. Hold keeps 10 ps at every stage. A 20 ps
# margin at global routing added about 4,900 hold buffers and cost 44 ps of setup.
# The ECO stage's threshold-voltage swaps on the routed layout bring setup at SS to
# 15 ps: release 1.1 must not fall below release 1.0's +13.4 ps, and on the release run
# the ECO stage's routed slack equalled the sign-off command's. With a margin of 5 ps
# the eighth pass ended at +6.1 ps.
set setup_margin 50
set route_setup_margin 30
set eco_setup_margin 15
set hold_margin 10
set eco_hold_margin 5

# Clock skew that the ECO stage's clock swaps aim at, in ps at SS on the extracted wires
# The clock plan bounds register and macro-to-register skew at 60 ps; on the eighth pass
# the routed skews came out 8.6 and 7.8 ps above the clock stage's estimates, at 60.1 and
# 62.1 ps, so the stage aims 5 ps inside the bound.
set eco_skew_target 55
set slvt_max_pct 25
