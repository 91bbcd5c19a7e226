Fifth full pass
===============

This run takes the RTL with the D10 change (commit 00e23cf) through every
stage from an empty build folder, by ``make signoff THREADS=8
ROUTE_THREADS=14``. Synthesis and the floorplan ran first from commit
4936dc5. The SLVT limiter's fix (commit fbb1bfb) changed a file of the flow's
library, which every stage reads, so the floorplan ran again from that commit,
then placement and the clock stage. Global routing first ran from commit
888d35c with a fanout limit, which was stopped in its timing repair and taken
back (run record "Fanout limit at global routing"). Make was started again
from commit 295a2c1, whose stage inputs equal those of fbb1bfb, found
synthesis to the clock stage up to date and went on from global routing.
Later commits change only run records, documents and the open-item list,
none of them an input of a stage.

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
     - 8.3 min
     - 73,787 cells
     -
     -
     -
   * - placement (ideal clock)
     - 26.0 min
     - 79,534
     - 53.7%
     - -3.2
     - 9.8
   * - clock tree, after repair
     - 21.2 min
     - 86,500
     - 56.4%
     - 15.6
     - 8.1
   * - global route, before repair
     -
     - 86,500
     - 56.4%
     - -44.7
     - -34.2
   * - global route, after repair
     - 17.3 min (stage)
     - 87,136
     - 56.6%
     - 29.4
     - 9.8

Synthesis gives 73,787 cells, 29 fewer than the fourth pass, with 10,481
flip-flops (16 fewer, the slot bits that the D10 change removed). The worst
path at placement runs from the credit counter to the task table's address
(``u_task_table.g_bank[3]`` ``addr_in[7]``, -3.2 ps on the ideal clock), and
the clock stage's repair meets it.

Global routing ends with no overflow on any layer (M2 49.6%, M3 41.3%, M4
36.6% of the resources that the router keeps). The stage's slew and timing
repair leaves +29.4 ps of setup at SS and +9.8 ps of hold at FF, against
+15.1 ps and +9.0 ps on the fourth pass.

Detailed routing started at 05:49 UTC.
Detailed routing converged in 2 hours 51 minutes at 14 threads, with a peak
of 37.5 GB, in six iterations (27,622, 4,191, 3,206, 59, 1 and 0
violations), against 31,388 and 5,240 after the first two on the fourth pass.

ECO stage
---------

The extracted routed layout meets setup with +12.0 ps at SS and hold with
+0.7 ps at FF, below the ECO's margin of 5 ps, and breaks the slew limit at
16 pins::

   eco: routed setup 12.0 ps at SS, hold 0.7 ps, 16 slew or capacitance violations
   hold swap: round 0, 15 endpoints below 5 ps
   slew swap: 3 drivers over 300.0 ps, 2 swapped
   eco: swapped setup 12.0 ps at SS, hold 5.1 ps, 9 slew or capacitance violations

The swaps met hold with its margin, and 9 pins stayed over the slew limit,
so the stage went on to repair them. The 14 pins that a probe of the
extracted layout before the swaps reports over 320 ps at SS all lie on one
net, ``net5074``, which a BUFx8 buffer
from the place stage's repair drives to 64 loads (NAND2, OR3 and AOI211
inputs)::

   Pin                                   Limit   Slew  Slack
   _121354_/B                            320.0  322.6   -2.6 (VIOLATED)
   _121472_/B                            320.0  322.5   -2.5 (VIOLATED)
   _121874_/B                            320.0  321.9   -1.9 (VIOLATED)

The repair inserted 4 buffers in 3 nets and started the router again on the
whole layout. As on the fourth pass, that reroute visits every window and
would have run past the end of this session, so it was stopped by its own
process id before its first iteration had ended.

The fourth pass's one miss was the same kind of net (76 loads from a
BUFx12f). Upsizing every buffer that drives more than 48 loads before the
global-route stage's slew repair was tried on the sixth pass and stopped the
stage with an estimator error, so it is not in the flow (run record "Sixth
full pass").

No ECO database, GDS or sign-off run exists for this pass. The sixth pass has a clock tree that the fifth lacks, so the ECO
and sign-off go on from that pass.

.. list-table::
   :header-rows: 1

   * - Routed layout (extracted)
     - Setup SS (ps)
     - Hold FF (ps)
     - Pins over the slew limit
   * - after detailed routing
     - +12.0
     - +0.7
     - 16
   * - after 14 hold and 2 slew swaps
     - +12.0
     - +5.1
     - 9
