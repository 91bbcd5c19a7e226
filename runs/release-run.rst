Release run
===========

This run is one ``make signoff THREADS=4 ROUTE_THREADS=14 VIEW_RUN="Release
run"`` in a fresh clone of commit b56034f with an empty build folder, started
at 22:17 UTC on 2026-12-26 and ended at 03:18 UTC on 2026-12-27 with no stop
or resumption. The RTL is that of commit 00e23cf, and every flow and
constraint file is that of the seventh full pass's ECO and sign-off stages
(commit e43c236). It is the run behind release 1.0 and the README's
figures.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 568 s
     - 73,787 cells
   * - floorplan
     - 53 s
     -
   * - placement
     - 805 s
     - 79,014 instances, 53.6%, setup -59.7 ps at SS with an ideal clock
   * - clock tree, after repair
     - 2,235 s
     - 85,578 instances, setup +48.4 ps, hold +9.7 ps
   * - global route, after repair
     - 1,231 s
     - 86,190 instances, setup +30.7 ps, hold +9.7 ps, no overflow
   * - detailed route
     - 9,857 s
     - 28,160, 4,477, 3,398, 62, 5, 4, 4 and 0 violations by iteration
   * - ECO
     - 294 s
     - 19 hold and 1 slew swaps, setup +13.4 ps, hold +5.2 ps
   * - final and GDS
     - 245 s
     -
   * - sign-off, views and own checks
     - 2,710 s
     - every part passed

The stages up to global routing ran beside a ``signoff run --release`` on
the seventh pass's build, so synthesis and placement took longer than on
that pass (568 s and 805 s against 6.4 and 10.7 minutes). Their results did
not change, since the thread count was the same.

Comparison with the README
--------------------------

Every figure of the README's table is the same in this run as in the
seventh full pass, from which the table was written. The ECO stage's lines
are the same::

   eco: 763 nets renamed apart from their instances
   eco: routed setup 13.4 ps at SS, hold -0.3 ps, 0 slew or capacitance violations
   eco: after swaps setup 13.4 ps at SS, hold 5.2 ps, 0 slew or capacitance violations

The final netlist, the final DEF, the pin order, the chain table and the
placement, routing and M2 usage pictures are byte for byte those of the
seventh pass, and ``--record`` rewrote ``runs/signoff.csv`` with no change.
The databases and the GDS differ only in their headers' dates.

.. list-table::
   :header-rows: 1

   * - Figure
     - README (seventh pass)
     - Release run
   * - setup, SS (func, capture, bist)
     - +13.4 ps
     - +13.4 ps
   * - setup, shift at SS
     - +751 ps
     - +751.0 ps
   * - hold, FF and TT
     - +5.2 and +10.2 ps
     - +5.2 and +10.2 ps
   * - worst slew, SS
     - 270 ps
     - 270 ps
   * - clock slew, TT
     - 45.3 ps
     - 45.3 ps
   * - port register skew, SS
     - 32.1 ps
     - 32.1 ps
   * - own register skew, SS and FF
     - 96.6 and 70.3 ps
     - 96.6 and 70.3 ps
   * - static IR drop, VDD and VSS
     - 1.51% and 2.18%
     - 1.51% and 2.18%
   * - power in the workload
     - 95.6 mW
     - 95.56 mW
   * - cells placed at the end, SLVT share
     - 79,042, 6.9%
     - 79,042, 6.89%
   * - mutants caught, all and control
     - 96.7% and 90%
     - 96.7% and 90%
   * - routing and DRC
     - 0 and pass
     - 0 and pass

Sign-off
--------

The sign-off command, started by ``make signoff`` with ``--record``, ended::

   PASS  rtl          6 of 6 items passed, 2361 s
   PASS  mutants      2 of 2 items passed, 2413 s
   SIGNOFF PASS tgl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on the same build, and the views were built::

   XCHECK PASS
   SCAN_SHIFT PASS 16 chains, 10481 flops
   CHECK PASS register_skew_slow 96.6 ps (at most 100), from u_tracker.g_lane[0].u_lane.current_ids[22]/CLK at 392.2 to u_launch.pending[649]/CLK at 488.8 ps
   CHECK PASS chain_balance 655 to 656 flops, mean 655.1, spread 0.15% of the mean (at most 2%)
   check_floorplan: 15 passed, 0 failed
   21 passed, 0 failed
   IDLE CLOCKS PASS
   signoff: the sign-off command, the views and every own check passed

The ``21 passed`` line is ``make bist-sweep-netlist`` on this run's final
netlist: the memory-test session and a planted bad bit in each of the 20
macros, each reported with its macro index.

Release sign-off
----------------

``signoff run signoff/tgl.toml --release -j 6`` ran on this run's build,
from the same checkout, started at 02:33 UTC when the sign-off step began
and beside it, at low priority.

It passed 26 checks with none failed, and then stayed in its rtl check,
whose last step kept the command busy on one core from 03:21 UTC, past
5,800 s. A second ``signoff run signoff/tgl.toml --release -j 12`` into its
own folder was started at 03:43 UTC on the same build and checkout, and
finished in 1,960 s::

   PASS  rtl          6 of 6 items passed, 1709 s
   PASS  mutants      2 of 2 items passed, 1738 s
   PASS  routing      6 of 6 items passed, 1960 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tgl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first release run was then stopped unfinished, by its process id. Why
its rtl check ran so much longer than the second's on the same build was
not found.

What was not run
----------------

The memory macros have only typical timing views, so every slack through a
macro, the power and the IR drop are estimates. The kit has no LVS deck and
no antenna rules, so the sign-off command's LVS traces metal to the cells'
pins without extracting devices, and no antenna check runs.
