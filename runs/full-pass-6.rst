Sixth full pass
===============

This run takes the RTL of commit 00e23cf with the clock stage's fix for
review row D6 (commit a86927d) from an empty build folder. It was started by
``make groute THREADS=4`` while the fifth pass was in detailed routing, at 4
threads to leave the cores to that router. After the global-route trials
below, the folder's results up to the clock stage went on in a second build
folder at commit c9ef6b9, with ``make signoff THREADS=4 ROUTE_THREADS=14``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (4 threads, beside the fifth pass's router)
     - Instances
     - Utilization
     - Worst setup slack SS (ps)
     - Hold FF (ps)
   * - synthesis
     - 8.0 min
     - 73,787 cells
     -
     -
     -
   * - placement (ideal clock)
     - 37.7 min
     - 79,534
     - 53.7%
     - -3.2
     - 9.8
   * - clock tree, after repair
     - 37.5 min
     - 86,103
     - 56.3%
     - 15.6
     - 8.4

Synthesis and placement give the fifth pass's figures exactly, since their
inputs are the same, and the clock stage gives those of the trial in the run
record "Clock skew at the macro clock pins". ``scripts/check_clock`` on the
clock stage's database, with placement parasitics, passes at both corners::

   CHECK PASS register_skew_slow 70.8 ps (at most 100)
   CHECK PASS macro_skew_slow 70.3 ps (at most 100)
   CHECK PASS register_skew_fast 53.2 ps (at most 100)
   CHECK PASS macro_skew_fast 45.1 ps (at most 100)

Global routing ran first from commit a86927d, ending with no overflow on
any layer (M2 49.9%, M3 41.7%) and, after its repair, +14.2 ps of setup at SS
and +10.0 ps of hold at FF (-56.9 ps and -59.0 ps before it). The fifth
pass's ECO stage then found its one slew miss on a 64-load net, so the
global-route stage was given the upsizing of high-fanout buffers (commit
01dfe17), and ``make groute THREADS=4`` ran the stage again in the same
folder. It upsized 121 buffers and then stopped in the slew repair, because
the wires had not been estimated again after the swaps::

   route: 121 buffers of high-fanout nets upsized
   [ERROR EST-0104] inconsistent parasitics state

Estimating them again (commit 165fd33) met the same error, and so did an
incremental route opened before the swaps and closed after legalizing them
(commit d0522ff), although the legalization itself moved no cell by more than
0.5 um. The ``replace_cell`` command that the ECO stage uses for its swaps
bypasses the global-route estimator's bookkeeping, and the stage has no
working form of the upsizing yet. The global-route stage was therefore set
back to its form of commit a86927d.

Global routing with a tighter slew target
-----------------------------------------

The failed reruns had removed the stage's stamp, so ``make signoff`` ran
global routing again in the same folder at commit 369f01e, whose stage is
that of a86927d, and got its figures again exactly. Beside it, the folder's
results up to the clock stage were copied with their stamps into a second
build folder, and global routing ran there at commit c9ef6b9, which repairs
slews to 220 ps instead of 260 ps. The routed slews of high-fanout nets had
come out up to 1.42 times the global-route estimate (run record "Fanout limit
at global routing"), and 320 / 1.42 is 225 ps. The runs took 27 and 32
minutes at 4 threads, beside each other, with a peak of 4.2 GB::

   260 ps: [INFO RSZ-0034] Found 54 slew violations.
           [INFO RSZ-0038] Inserted 83 buffers in 54 nets.
   220 ps: [INFO RSZ-0034] Found 162 slew violations.
           [INFO RSZ-0038] Inserted 268 buffers in 162 nets.

.. list-table::
   :header-rows: 1

   * - Global route after repair
     - Instances
     - Area (um2)
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
   * - slew target 260 ps (369f01e)
     - 86,557
     - 23,953.1
     - +14.2
     - +10.0
     - 0
   * - slew target 220 ps (c9ef6b9)
     - 86,754
     - 23,979.5
     - +14.2
     - +10.0
     - 0

The tighter target costs 197 instances and 26 um2 and no slack, so the pass
goes on from the second folder. Its detailed routing, which had started
seven minutes earlier in the first folder, was stopped there by its process
id, and ``make signoff THREADS=4 ROUTE_THREADS=14`` started in the second
folder at 11:23 UTC. Whether the routed layout then meets the slew limit
without the ECO stage's reroute is shown below.

Detailed routing and ECO
------------------------

Detailed routing converged in 3 hours 20 minutes at 14 threads, with a peak
of 37.3 GB, in seven iterations (27,847, 4,215, 3,126, 78, 4, 4 and 0
violations), against 27,622, 4,191, 3,206, 59, 1 and 0 on the fifth pass.

The extracted routed layout breaks no slew or capacitance limit, where the
fifth pass had 16 misses on the same placement. Setup misses by 5.6 ps on one
endpoint and hold stands at +1.7 ps, inside the ECO's 5 ps margin. The
threshold-voltage swaps mended both, so the stage kept every routed wire and
did not reroute::

   eco: routed setup -5.6 ps at SS, hold 1.7 ps, 0 slew or capacitance violations
   eco: 2 setup, 6 hold and 1 slew swaps in build/tgl/eco_swaps.tcl
   eco: after swaps setup 8.4 ps at SS, hold 5.0 ps, 0 slew or capacitance violations

The slew swap took the tie cell of a 441-load constant net, which changes
nothing that the timer checks. The ECO stage took 6.4 minutes, the final stage
4.9 minutes and the GDS 45 s.

.. list-table::
   :header-rows: 1

   * - Routed layout (extracted)
     - Setup SS (ps)
     - Hold FF (ps)
     - Pins over the slew limit
   * - fifth pass, slew target 260 ps at global route
     - +12.0
     - +0.7
     - 16
   * - sixth pass, slew target 220 ps, after detailed routing
     - -5.6
     - +1.7
     - 0
   * - sixth pass, after 2 setup and 6 hold swaps
     - +8.4
     - +5.0
     - 0

.. image:: pictures/full-pass-6-routed.png

The routed layout, drawn by ``flow/route_picture.py``: macros in grey, M3 to
M7 wires. The placement picture and the M2 use of the global route's guides
are ``pictures/full-pass-6-place.png`` and ``pictures/full-pass-6-m2-usage.png``.

Own checks
----------

``make signoff`` ran the project's own checks on the final database beside
the sign-off command. The clock check fails at SS on the extracted layout,
where the clock stage had passed with placement parasitics::

   CHECK FAIL register_skew_slow 108.9 ps (at most 100), from u_tracker.g_lane[0].u_lane.issue_slot[9]/CLK at 387.1 to u_bist_pool_high.g_compare[0].captured[35]/CLK at 496.0 ps
   CHECK PASS macro_skew_slow 91.1 ps (at most 100), between u_tracker.g_counter[1].u_bank.u_ram.g_macro.u_macro/wclk at 404.9 and u_bist_pool_high.g_compare[0].captured[35]/CLK at 496.0 ps
   CHECK PASS register_skew_fast 95.1 ps (at most 100)
   CHECK PASS macro_skew_fast 83.7 ps (at most 100)

The bound of 100 ps is the project's own, and the routed clock wires spread
the arrivals by 38 ps more than the placement estimate. The latest register
clock pin is a memory-test capture register of the pool's upper controller.

Every other own check passed on the final database: the four-state run, the
scan shift through all 16 chains, the cell and utilization check, the chain
check, the floorplan check, the idle clock gates, and the memory-test session
with 20 of 20 planted bad bits on the final netlist::

   XCHECK PASS
   SCAN_SHIFT PASS 16 chains, 10481 flops
   check_floorplan: 15 passed, 0 failed
   21 passed, 0 failed
   IDLE CLOCKS PASS

The views (abstract, netlist, both SPEF files, the SDC of each mode and the
eight timing models, each written in a session of its own) were built beside
them, headed "Run Sixth full pass, commit c9ef6b9".

Sign-off
--------

The sign-off command ran with ``--record`` and wrote ``runs/signoff.csv``.
It took 35 minutes, most of it in the routing check (2,087 s). Everything but
the routing check passed::

   PASS  slack        72 of 72 items passed, 785 s
   PASS  clocks       20 of 20 items passed, 1474 s
   PASS  ir           2 of 2 items passed, 1219 s
   PASS  drc          3 of 3 items passed, 1456 s
   PASS  lvs          7 of 7 items passed, 850 s
   PASS  rtl          6 of 6 items passed, 1490 s
   FAIL  routing      5 of 7 items passed, 2087 s
           fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and _037493_ at 132.200 15.405 um
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and _037493_ at 132.200 15.405 um
   SIGNOFF FAIL tgl (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - SS
     - TT
     - FF
   * - setup slack, func, capture and bist (ps)
     - +8.4
     - +146.7
     - +191.0
   * - hold slack, worst mode (ps)
     - +5.2
     - +2.3
     - +5.0
   * - worst slew (ps, limit 320)
     - 277.5
     - 259.2
     - 267.6
   * - register clock slew (ps, limit 60 at TT)
     -
     - 56.5
     -
   * - port register skew (ps)
     - 19.7
     - 17.5
     - 16.4

Static IR drop is 1.59% on VDD (11.1 mV) and 2.07% on VSS (14.5 mV), and the
workload's power is 95.5 mW, 85.3 mW of it in the macros' given powers.

The one routing marker lies on M4 at 132.200 15.405 um, between the 16-load
net ``_037493_`` (driven by an AND2x2) and VDD, beside a row's supply rail.
No cell of that net was swapped by the ECO stage, and the detailed router
ended its last iteration with no violation. The net's M4 pieces lie at
x = 132.129 to 132.201 um and y = 15.420 to 15.471 um. An earlier reading
of the database listed only VDD's wire boxes, found none on M4 near the
marker, and was wrong: the VDD shapes there are the M4 pads of the via
stack that joins the M5 strap (x = 132.192 to 132.312 um) to the M2 rail at
y = 15.39 um. The pad of VIA45 spans x = 132.200 to 132.304 um and
y = 15.378 to 15.402 um, so the net's piece overlaps it by 1 nm in x and
lies 18 nm from it in y, and the marker's box, (132.200, 15.402) to
(132.201, 15.408) um, is that corner.

The detailed router's own checker sees the same spot. ``drt::check_drc`` on
a 4.5 x 4 um box round the marker, run in a session of its own on the
stage databases of this pass (probe of 2026-12-26), reports Metal Spacing
and Lef58EolKeepOut between ``_037493_`` and VDD on M4 at that box, on the
route stage's database as on the ECO and final ones. So the marker is in
the layout that detailed routing wrote, and the router's count of zero in
its last iteration does not hold for its written database. The same check
on the whole die in one session passed 45 GB of memory and was stopped.
Why the router's last count and its checker differ was not traced.

Not done in this record
-----------------------

The marker was not repaired, and the run was not repeated. The release run
from a clean checkout and ``signoff run --release`` were not run.
