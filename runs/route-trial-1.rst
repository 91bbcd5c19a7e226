Trial route of the third placement
==================================

This run took the clock-stage database of the third trial placement
(commit 61a78eb, stock clock tree) through ``flow/tgl/route.tcl`` at 4
threads, to try the route stage before the full pass. It was stopped after
the first detailed-routing iteration, because the full pass needed the
memory.

Findings
--------

The first attempt read the port budgets before the tree, so every port path
was timed from a clock at 0 ps and global route reported -440.8 ps at
``comp_ready``. ``load_stage`` now sets ``::clock_tree_built`` for every
stage after the tree, and the second attempt read -114.9 ps. Global routing
also warned that 540 pins lay half outside the die (GRT-0036), because
``place_pin`` centres the pin on the given point. The floorplan now centres
each pin half its length inside the edge. Detailed routing stopped at once
with DRT-0509, since it no longer takes its layers as options; it now takes
them from ``set_routing_layers``.

Global routing had no overflow on any layer::

   Layer   Resource   Demand    Usage (%)   Overflow
   M2        965657   385527    39.92%      0
   M3       1257764   387709    30.83%      0
   M4        969692   250303    25.81%      0
   M5       1064671    82427     7.74%      0
   M6        797432   212940    26.70%      0
   M7        805493     1881     0.23%      0
   Total    5860709  1320787    22.54%      0

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - global route, setup at SS
     - WNS -114.9 ps, TNS -9,434 ps
   * - global route, hold at FF
     - -33.2 ps
   * - pin access
     - 10 minutes
   * - first detailed-routing iteration
     - 36,192 violations, 1 h 47 min at 4 threads, 31 GB peak

Detailed routing was not finished, so no DRC figure exists for this run. The
memory peak means that the full pass routes alone at 8 threads.
