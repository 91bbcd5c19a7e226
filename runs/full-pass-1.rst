First full pass to GDS
======================

This run took the frozen RTL (commit d0258fa) through every stage with
``make views`` at 8 threads, from an empty build folder. The flow is that of
the commit that adds this record; the route stage was started a second time
after the scan-input hold repair was added to it, from the same clock-stage
database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Instances
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold FF (ps)
   * - synthesis
     - 7 min
     - 72,700 cells
     -
     -
     -
     -
   * - placement (ideal clock)
     - 23 min
     - 79,286
     - 48.3%
     - -85.3
     - -8,020
     - 9.8
   * - clock tree, before repair
     - 16 min
     - 81,866
     - 49.3%
     - -154.6
     - -21,327
     - -83.6
   * - clock tree, after repair
     -
     - 86,102
     - 50.3%
     - 0.0
     - 0.0
     - -7.5
   * - global route
     -
     - 86,102
     - 50.3%
     - -121.6
     - -15,302
     - -13.3
   * - global route, after repair
     -
     - 86,526
     - 50.4%
     - -0.5
     - -0.5
     - 2.0

Slack is the flow's own, at SS for setup and FF for hold, with placement or
global-route parasitics.

Clock tree
----------

The clock stage upsized the 218 clock gates, moved 17 late gates up the
tree and put 126 delay buffers at early ones::

   clock: 1417 registers on the main tree, mean arrival 513.1 ps
   clock: 17 late gates moved up the tree
   clock: 126 delay buffers at clock gates
   clock arrival registers: 10363 pins, min 497.0 mean 523.8 max 590.4 ps, 1% 502.7 99% 569.2 ps
   clock arrival gates: 218 pins, min 340.2 mean 429.4 max 494.1 ps
   clock arrival macros: 28 pins, min 545.1 mean 570.1 max 619.3 ps

``make check-clock`` on the clock-stage database (placement parasitics)
gives a register skew of 93.4 ps at SS and 79.9 ps at FF, inside the
project's own bound of 100 ps, and 122.3 ps between the latest macro clock
pin (``u_task_table.g_bank[3]``) and the earliest register at SS, over it.
The macro pins still arrive about 46 ps after the registers' mean.

Global route
------------

Global routing had no overflow::

   Layer   Resource   Demand    Usage (%)   Overflow
   M2        965661   372166    38.54%      0
   M3       1257764   382116    30.38%      0
   M4        969692   251202    25.91%      0
   M5       1064671    68965     6.48%      0
   M6        797432   179512    22.51%      0
   M7        805493     2652     0.33%      0
   Total    5860713  1256613    21.44%      0

With the routed wires, setup fell to -121.6 ps at the gate enables of the
ready bitmap's words, whose enable logic is the deepest left in the RTL
(review row D5)::

   u_launch.clear_slot_reg[6]/QN                          631.1
   place8562/Y (BUFx8, fanout 72)                         810.9
   ...
   u_launch.u_bitmap.g_word[54].u_cg_word.u_cell/ENA     1657.5
   clock at the gate 1602.2, setup 66.3                  slack -121.6

Repair on the global-route parasitics brought setup to -0.5 ps and hold to
+2.0 ps at FF, and no scan input was left below the 10 ps hold margin, so
detailed routing started.

Detailed route
--------------

The first detailed-routing iteration took 55 minutes at 8 threads and ended
with 32,903 violations::

   [INFO DRT-0199]   Number of violations = 32903.
   [INFO DRT-0267] cpu time = 07:05:15, elapsed time = 00:55:27, memory = 30532.01 (MB), peak = 31756.50 (MB)

The second iteration had covered a fifth of the die after 14 minutes, so the
run could not reach the GDS within the session at that pace, and it was
stopped. Routing was then split into a global stage, which saves its
database with the guides, and a detailed stage that starts from it at 14
threads with a bound on its iterations. This pass sets the router's last
iteration to 1, which runs two iterations, so it leaves the router's
remaining violations in the layout, and the sign-off run judges that layout.
The first iteration of the new stage took 38 minutes at 14 threads and left
33,204 violations, within 1% of the run at 8 threads.

Final stage and GDS
-------------------

The final stage filled the rows, extracted the layout and timed it with the
extracted parasitics::

   final instances 222490
   final design area 23688.5 um2, utilization 50.4%
   final setup slow WNS -28.0 ps TNS -1908.5 ps
   final worst hold slack fast -1.1 ps slow 6.3 ps

The GDS was streamed in 25 seconds and drawn as the README picture. The
sign-off run first read a final netlist in which 546 nets of the test input
trees had their buffer's name, which Yosys rejects, so the final stage now
renames those nets; the layout itself did not change.

``make views`` then wrote the hand-off views from the renamed database, one
session each: the abstract LEF, the SDC, the netlist, the SPEF and the slow
and fast Liberty models. No check compares them with anything yet.

Sign-off
--------

The sign-off command ran on this layout in groups side by side, each with
its own output folder, instead of as one whole run, to fit the session:
timing, decks, function, and logic with layout and project, and after the
rename again for gate simulation, the logic checks and timing. ``make
signoff`` runs the whole command in one go and has not been run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench, coverage, mutants
     - pass (coverage 100% of lines and branches, mutants 29 of 30 and 18 of 20)
   * - gatesim
     - pass, synthesized and final netlists, 12 runs from three random starts and from all ones
   * - rtl
     - 705 of 2,924 registers' next states and 1,688 of 2,156 macro inputs differ from the RTL (``comp_ready``, ``enq_ready``, the pool macros' addresses and more); not traced, although gate simulation and equivalence pass
   * - equiv, structure, crossings, size
     - pass (structure with the reserved enqueue bits and the constant status bit allowed)
   * - placement, macros, grid, antenna, corners, parasitics, sdc, constrained, exceptions
     - pass
   * - clocks
     - clock slew up to 221.8 ps at TT against 60 ps, at 122 of 10,363 register clock pins (worst ``u_tracker.u_dependency.engine_wgs_reg[3]/CLK``)
   * - slack
     - setup -28.0 ps at SS in func, capture and bist (133 endpoints, 1.908 ns in all), hold -1.1 ps at FF in func, capture and shift (2 endpoints)
   * - electrical
     - 43 pins over the 320 ps slew limit at SS, worst 364.5 ps at ``_125807_/C``
   * - drc
     - 23,138 V1.M2.EN.2, 3,050 M3.S.6, 538 M2.S.6 and 117 more markers in seven rules, in 101 of the 504 windows that the deck ran on
   * - lvs
     - 276 shorts and 7 wires missing from the GDS, beside the router's leftover violations (not traced one by one)
   * - power
     - pass, with the activity of ``+test=workload`` and the specification's macro powers
   * - ir
     - VDD 11.04% (77.3 mV at ``u_launch.g_queue[1]``'s macro, 238.9, 53.9 um), VSS 9.60% (at ``u_launch.g_queue[0]``'s macro), against 3%

The worst setup path runs from the completion intake's slot register
through the lane start to a walker's fetch address::

   u_tracker.accept_slot_reg[14]/CLK                        516.2
   u_tracker.accept_slot_reg[14]/QN                         584.5
   ... 44 cells ...
   u_tracker.g_lane[1].u_lane.fetch_address_reg[9]/D       1662.1   slack -28.0

The markers that the deck names first lie around x = 90 to 120 um and
y = 40 to 70 um, under the pool, where the dependency unit and the slot table
sit. The others were not read.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-cells``
     - pass: SLVT 6.7% of cells, cells 37% of the row area
   * - ``make check-chains``
     - pass: 16 chains of 647 to 648 flops, no chain ends on a synchronizer's first stage
   * - ``make check-floorplan-final``
     - pass: 15 checks
   * - ``make check-clock`` (extracted)
     - register skew 80.6 ps at SS and 65.2 ps at FF (pass), macro pin to register 117.0 ps at SS (fail, bound 100 ps) and 86.5 ps at FF
   * - ``make xcheck``
     - pass: no control output unknown in 700 cycles after reset
   * - ``make scan-shift``
     - pass: all 16 chains flush at their length, on the final netlist before the rename
   * - ``make bist-sweep-netlist``
     - pass: the memory test and the 20 bad-bit runs, on the final netlist before the rename

Next run
--------

The next pass needs more detailed-routing iterations, which means about two
hours of routing at 14 threads, and an RTL change (with this report as its
reason) that registers the walker's lane start so that the completion intake
no longer reaches the fetch address in one cycle. The slew misses and the
two hold misses are for the ECO stage on the routed database. The drop is
worst at the launch queue macros in the south band, but it is not local:
the sign-off voltage map (``ir/VDD.voltage.csv``, 0.7 V supply) gives the
median standard cell 0.657 V, 6.1% below the supply, and even the cells
beside a bump lose 1.6%. The grid as a whole is too resistive for the
specification's 3%, so the next floorplan run widens the M5 to M7 straps
and adds vias between them before anything local is tried.
