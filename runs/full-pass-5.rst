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
