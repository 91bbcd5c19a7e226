Clock tree with balanced gated branches
=======================================

These runs rebuilt the clock tree on the placed database of the third trial
placement (commit 61a78eb, 8 threads for placement, 4 for the clock runs).
Each step changed only ``flow/tgl/clock.tcl``. Arrival is the late rising
clock arrival at the slow corner with placement parasitics.

Cause
-----

The tree builder takes the 218 clock gates as macro sinks. It built one
tree for the gates, clustered in groups of up to four within 168 um, and one
for the ungated registers, and balanced the two against each other without
the branches below the gates. Those branches take 20 to 210 ps, so the
registers' arrival spread over 226 ps, and every enable path to a gate lost
the depth of the gate's own branch::

   Startpoint: u_tracker.accept_slot_reg[11]    clock network delay 531.4
   Endpoint:   u_tracker.g_lane[1].u_lane.u_cg_walk.u_cell   clock network delay 231.1
   slack (VIOLATED) -89.0

Fix
---

1. The clock gates are upsized from ``ICGx1`` to ``ICGx4``, and the gate tree
   clusters at most four gates within 30 um.
2. A gate whose registers arrive late moves to a nearby tree net that
   arrives earlier by the excess. A gate whose registers arrive early gets a
   buffer at its clock pin, one per round, and a buffer that leaves the
   branch further from the target is taken out again. The target is the mean
   arrival of the ungated registers.
3. Each macro clock pin hangs on its nearest leaf through its own buffer,
   because a macro pin and its wire slowed that leaf's registers.

The enable paths themselves were shortened in the RTL at the same time
(commit d0258fa), which these runs do not include.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers (ps)
     - 1% to 99% (ps)
     - Gates (ps)
     - Macro pins (ps)
     - After repair
   * - stock builder, x1 gates
     - 382 to 608
     - 398 to 583
     - 208 to 488
     - 531 to 612
     - setup -89.0 ps (TNS -2,724), hold -33.8 ps
   * - x4 gates, clusters of 30 um
     - 423 to 586
     - 429 to 533
     - 264 to 448
     - 517 to 589
     - not run
   * - and balanced gates
     - 480 to 600
     - 500 to 599
     - 317 to 489
     - 527 to 594
     - setup -29.8 ps (TNS -789), hold +8.9 ps
   * - and overshoot taken back
     - 480 to 591
     - 497 to 587
     - 317 to 489
     - 527 to 594
     - not run

Hold is at the fast corner, and "after repair" is the clock stage's own
report after setup and hold repair. With the balanced gates the stage ended
with 88,867 instances at 50.9% utilization.

The late 1% are the 512 capture registers of the task-table memory-test
controller, whose one gate drives the largest branch. No tree net near the
gate arrives early enough to move it.

The macro buffers were tried once, with the balancing of the third row:
registers 480 to 588 ps and macro pins 570 to 630 ps, so the macros moved
later by about 40 ps while the leaves they had slowed recovered. The full
pass after RTL freeze is the first run with all three changes together.
