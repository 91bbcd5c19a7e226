ECO by threshold-voltage swaps
==============================

The second full pass's routed layout missed hold by 2.5 ps at SS and 1.2 ps at FF
and had two pins at 322.2 ps of slew. The ECO stage's earlier answer was a repair
with buffers and a reroute, which visits every routing window of the die. That
reroute needs about 40 GB, and its one attempt was ended by the kernel at 10% of its
first iteration.

Every failing hold path ends at a register whose launching register is clocked up to
100 ps earlier (review row D6), and the routed clock wires move that skew by a few
picoseconds. The paths have hundreds of picoseconds of setup slack. ASAP7's RVT, LVT
and SLVT cells share their footprint and pins, so a swap between flavors changes no
wire, and the extraction of the routed layout stays valid. The ECO stage now swaps
flavors before it would reroute. Setup paths below the margin get faster cells where
hold allows it, hold paths below the margin get a slower cell where setup has the most
room, and drivers whose loads see more than 300 ps get a faster flavor. The swaps are
written to ``build/tgl/eco_swaps.tcl`` and applied in a new session to the layout
written before extraction, which keeps the router's patches. The reroute remains for
misses that swaps cannot mend.

The stage was run on a copy of the second pass's
``route.odb`` at four threads, then the final stage, then
``signoff run signoff/tgl.toml --only parasitics,slack,electrical`` on the result::

   eco: routed setup 21.0 ps at SS, hold -2.5 ps, 2 slew or capacitance violations
   hold swap: round 0, 34 endpoints below 5 ps
   hold swap: round 1, 2 endpoints below 5 ps
   hold swap: round 2, 0 endpoints below 5 ps
   slew swap: 7 drivers over 300.0 ps, 4 swapped
   eco: after swaps setup 21.0 ps at SS, hold 5.1 ps, 0 slew or capacitance violations
   PASS  parasitics   3 of 3 items passed
   figures: period_ns=1.25 setup_slack_ns=0.021015 hold_slack_ns=0.002522

The slack and electrical checks passed every item and failed only on their pending
rows, which nothing failed under. Most hold swaps moved a launching SDFHx1 from LVT
to RVT. The stage took 9 minutes and about 8 GB.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Routed layout
     - After the swaps
   * - setup slack, worst mode, SS
     - +21.0 ps
     - +21.0 ps
   * - hold slack, SS / TT / FF
     - -2.5 / -0.3 / -1.2 ps
     - +5.3 / +3.8 / +2.5 ps (FF in bist)
   * - pins over 320 ps slew
     - 2 (322.2 ps)
     - 0 (worst 307.3 ps)
   * - cells swapped
     -
     - 38 (34 hold, 4 slew)

The setup swaps were also run alone on the same layout with a 35 ps margin, to see
them work: 46 swaps raised setup from 21.0 to 35.8 ps and left hold unchanged. The
reroute path was not run. The swaps do not remove the cause, which is the register
skew of row D6.

On the fourth full pass the swaps mended setup (-3.4 to +5.4 ps) and kept hold
positive, but not the slew of a 76-load net whose driver was already the
fastest flavor, so that pass went on to the reroute (``full-pass-4.rst``).
