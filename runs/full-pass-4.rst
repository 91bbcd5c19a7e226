Fourth full pass
================

This run takes the RTL with the pool fix of review row D11 through every stage
from an empty build folder, by ``make signoff THREADS=8 ROUTE_THREADS=14``. It
was started from a checkout of commit a6e0043. During the clock stage the
checkout was moved to commit b5dfe14, which adds the ECO stage's
threshold-voltage swaps (``eco-vt-swap.rst``), and make was started again with
the same command. Synthesis, floorplan, placement and the clock stage have the
same inputs in both commits, so the second make found them up to date and
went on from global routing. Before the sign-off stage the checkout was moved
to commit deaade7, which changes only the open-item list and the idle clock
check, none of them an input of a stage. Every stage therefore matches a clean
run of deaade7. The running make kept the older ECO recipe, whose input list
lacks ``flow/lib/eco.tcl``, so a later make in the same folder reruns the ECO
stage and those after it.

The RTL is that of commit 74b806a. The change of review row D10 came after
this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Instances
     - Utilization
     - Worst setup slack SS (ps)
     - Hold FF (ps)
   * - synthesis
     - 7.2 min
     - 73,816 cells
     -
     -
     -
   * - placement (ideal clock)
     - 29.3 min
     - 79,317
     - 53.7%
     - 53.5
     - 9.8
   * - clock tree, after repair
     - 21.5 min
     - 86,660
     - 56.5%
     - 44.6
     - 8.9
   * - global route, before repair
     - 
     - 86,660
     - 56.5%
     - -89.0
     - -44.6
   * - global route, after repair
     - 30.0 min (stage)
     - 87,512
     - 56.7%
     - 15.1
     - 9.0

Placement and the clock stage ran beside the ECO swap trial at four threads,
which explains most of their longer times against the third pass (21 and 20
minutes). Up to global routing the figures equal the third pass's, which had
the same RTL and settings. Global routing with the 10 ps hold margin repaired
setup to +15.1 ps and hold to +9.0 ps at FF, in 30 minutes::

   [INFO RSZ-0034] Found 110 slew violations.
   [INFO RSZ-0038] Inserted 170 buffers in 110 nets.
   [INFO RSZ-0046] Found 680 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   global_route_repaired worst hold slack fast 9.0 ps slow 16.6 ps

Detailed routing
----------------

Detailed routing converged to no violation in six iterations, in 2 hours 56
minutes at 14 threads with a peak of 37.7 GB (the second pass took 2 hours 16
minutes for 28,025 violations in its first iteration)::

   [INFO DRT-0199]   Number of violations = 31388.
   [INFO DRT-0199]   Number of violations = 5240.
   [INFO DRT-0199]   Number of violations = 3954.
   [INFO DRT-0199]   Number of violations = 143.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 37:45:00, elapsed time = 02:56:00, memory = 30286.55 (MB), peak = 37736.73 (MB)

ECO stage
---------

On the extracted routed layout, setup missed by 3.4 ps at SS, hold held
+0.1 ps at FF, and 15 input pins were over the 320 ps slew limit::

   eco_start setup slow WNS -3.4 ps TNS -17.0 ps
   eco_start worst hold slack fast 0.1 ps slow 4.9 ps
   eco: routed setup -3.4 ps at SS, hold 0.1 ps, 15 slew or capacitance violations
   eco: 2 setup, 11 hold and 1 slew swaps in build/tgl/eco_swaps.tcl
   eco: after swaps setup 5.4 ps at SS, hold 0.3 ps, 15 slew or capacitance violations

The threshold-voltage swaps mended setup (+5.4 ps) and kept hold positive, but
not the slew. Fourteen of the 15 pins lie on one net, ``net8560``, which a
placement buffer (BUFx12f in SLVT, already the fastest flavor) drives to 76
loads in the launch unit's pending bitmap, at up to 323.2 ps. The fifteenth is
on an 18-load net of a BUFx3. Global routing repairs slew to 260 ps on its own
estimate, so the routed wires of that net add more than 60 ps. The slew swap
took only a tie cell, which changes nothing, since the driver had no faster
flavor. The stage therefore went on to its repair and reroute, for the first
time on this design with the router's patches kept::

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 3 nets to reroute

The reroute visits every routing window although only 3 nets changed, and it
disturbs the routed wires around them. Its first iteration ended with 1,536
violations after about 40 minutes at 37 GB, and its second was at 20% when
this record was written::

   [INFO DRT-0199]   Number of violations = 1536.
   [INFO DRT-0195] Start 1st optimization iteration.

Not done in this record
-----------------------

The reroute, the final stage, the GDS, the sign-off command, the views and the
own checks of this pass had not run when the record was written, so it gives
no sign-off figure, and ``runs/signoff.csv`` is not written. At the pace seen,
the ECO stage alone takes over an hour and the sign-off command over two
(the comparison with the RTL took 1.8 to 2.3 hours on the second pass).

Two causes point to the next pass. The register skew of review row D6 leaves
routed hold paths a few picoseconds short, which swaps mend. The slew repair at
global routing judged ``net8560`` below 260 ps, which its routed wires took to
323 ps, so a limit on the fanout or wire length of such nets at global
routing would keep the ECO stage from its reroute.
