Third full pass
===============

This run takes the RTL with the pool fix of review row D11 through every stage
from an empty build folder, by ``make signoff THREADS=8 ROUTE_THREADS=14`` from
a checkout of commit afb99a4. The checkout was moved on to later commits
while the run went on (the last before this record, 7612f6a). Those commits
change the testbench, the ECO and final stages, the Makefile's recipe of the
ECO stage, the documents and the open-item list, none of them an input of a
stage that had run by then, so each stage matches a clean run of the commit
checked out when it started. The running make keeps the older ECO recipe,
which lists fewer input files.

Against the second pass it changes:

* the pool's head port, where an append's head write yields to lane head reads
  for up to two cycles (review row D11), 508 more cells at synthesis
* hold repair with 20 ps instead of 10 ps and slew repair to 260 ps instead of
  290 ps at global routing, for the 2.5 ps hold miss and the two 322 ps pins
  that sign-off found on the second pass's routed layout
* a final stage that writes the database, netlist and DEF before extraction,
  so that they keep the router's patches
* an ECO stage that renames the output port nets as well, saves the routed
  layout unchanged when it breaks no limit, repairs otherwise in a session of
  its own on a copy written before extraction, and stops on any violation that
  its reroute leaves

Stages so far
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Instances
     - Utilization
     - Worst setup slack SS (ps)
     - Hold FF (ps)
   * - synthesis
     - 8.5 min
     - 73,816 cells
     -
     -
     -
   * - placement (ideal clock)
     - 21 min
     - 79,317
     - 53.7%
     - 53.5
     - 9.8
   * - clock tree, after repair
     - 20 min
     - 86,660
     - 56.5%
     - 44.6
     - 8.9

The clock stage gives a worst sink slew of 110.6 ps at SS (a queue macro's
write clock) with 6 pins over 60 ps at SS, register insertion of 423.5, 467.8
and 518.8 ps (min, mean, max) and macro clock pins from 453.3 to 539.9 ps, much
as in the second pass.

Global routing met setup -89.0 ps and hold -44.6 ps at FF before repair
(pass 2: -29.7 and -24.1 ps). Setup repair then reached +30.5 ps, and hold
repair with the new 20 ps margin found 5,253 endpoints below it, against 292
below 10 ps in the second pass::

   [INFO RSZ-0046] Found 5253 endpoints with hold violations.
           0 |  0 |  0 |  0 | +0.0% | -47.773 | -1756.847 | u_tracker.u_pool.g_response[1].response_bank[0]/SI

The hold repair took about 70 minutes and the global-route stage 94 minutes,
where the second pass's took 11. It ended short of its margin and grew the
design by about 4,900 cells, mostly hold buffers (the repair's own count
reads 23, while the instance count rose from 86,660 to 91,812 with 220 slew
and setup buffers), and setup, repaired before hold, was lost again::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   global_route_repaired instances 91812
   global_route_repaired design area 24513.9 um2, utilization 57.7%
   global_route_repaired worst setup slack slow -13.7 ps
   global_route_repaired worst hold slack fast -1.5 ps slow 28.8 ps

.. list-table::
   :header-rows: 1

   * - After global-route repair
     - Second pass (hold 10 ps, slew 290 ps)
     - Third pass (hold 20 ps, slew 260 ps)
   * - instances
     - 87,551
     - 91,812
   * - utilization
     - 56.6%
     - 57.7%
   * - worst setup slack at SS
     - +30.1 ps
     - -13.7 ps
   * - worst hold slack at FF
     - +2.4 ps
     - -1.5 ps
   * - slew buffers
     - 43
     - 170
   * - stage time
     - 11 min
     - 94 min

The 20 ps hold margin is therefore withdrawn: after this pass the flow repairs
hold with 10 ps at every stage again and leaves the few picoseconds that
detailed routing takes to the ECO stage. The slew target of 260 ps stays. This
pass goes on with its own settings into detailed routing. Its first iteration
met 14% more violations than the second pass's, in 41 minutes at 14 threads::

   [INFO DRT-0199]   Number of violations = 31848.
   [INFO DRT-0267] cpu time = 08:52:04, elapsed time = 00:41:24, memory = 31622.32 (MB), peak = 34255.47 (MB)

The later iterations had not ended when this record was written. Its routed layout
serves to judge routing at 57.7% and to exercise the ECO stage's repair path,
which its setup and hold misses will need.
