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

That repair was still running 50 minutes later, where the whole global-route
stage of the second pass took 11 minutes. The rest of the run had not ended
when this record was written.
