Seventh full pass
=================

This run is one ``make signoff THREADS=4 ROUTE_THREADS=14 VIEW_RUN="Seventh
full pass"`` in a fresh clone of commit 5f0eeab with an empty build folder,
started at 15:57 UTC on 2026-12-26. It is the first pass whose place stage
takes out the synthesis buffers before global placement (commit e20e331),
with the global-route slew target of 220 ps (commit c9ef6b9). The RTL is
that of commit 00e23cf.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (4 threads)
     - Instances
     - Utilization
     - Worst setup slack SS (ps)
     - Hold FF (ps)
   * - synthesis
     - 6.4 min
     - 73,787 cells
     -
     -
     -
   * - placement (ideal clock)
     - 10.7 min
     - 79,014
     - 53.6%
     - -59.7
     - 10.1
   * - clock tree, after repair
     - 33.2 min
     - 85,578
     - 56.2%
     - +48.4
     - +9.7
   * - global route, after repair
     - 17.8 min
     - 86,190
     - 56.4%
     - +30.7
     - +9.7

Placement takes 10.7 minutes against 37.7 on the sixth pass, and every
figure up to global routing equals that of the placement trial in the run
record "Global placement time", whose inputs were the same. Global routing
ends with no overflow on any layer (M2 46.5%, M3 39.0%, M4 35.4%, M5 13.4%,
M6 26.8%, M7 1.1%) and a demand of 1,260,232 against 1,354,358 on the sixth
pass; its repair found 127 slew violations at the 220 ps target and
inserted 226 buffers. ``make check-clock`` on the clock stage's database,
with placement parasitics, passes at both corners::

   CHECK PASS register_skew_slow 71.1 ps (at most 100)
   CHECK PASS macro_skew_slow 52.9 ps (at most 100)
   CHECK PASS register_skew_fast 50.1 ps (at most 100)
   CHECK PASS macro_skew_fast 34.7 ps (at most 100)

Detailed routing started at 17:06 UTC.

Detailed routing and ECO
------------------------

Detailed routing converged in 9,922 s (2 hours 45 minutes) at 14 threads,
with a peak of 37.2 GB, against 12,009 s on the sixth pass. Its violations
after each iteration were 28,160, 4,477, 3,398, 62, 5, 4, 4 and 0.

The ECO stage found +13.4 ps of setup at SS, -0.3 ps of hold and no slew or
capacitance violation on the extracted layout, and swapped 19 cells for
hold and 1 for slew, which left +13.4 ps and +5.2 ps with no reroute::

   eco: routed setup 13.4 ps at SS, hold -0.3 ps, 0 slew or capacitance violations
   eco: 0 setup, 19 hold and 1 slew swaps in build/tgl/eco_swaps.tcl
   eco: after swaps setup 13.4 ps at SS, hold 5.2 ps, 0 slew or capacitance violations

A netlist with two drivers on ``scan_out[0]``
---------------------------------------------

The first ``make signoff`` of this pass reached the sign-off step at 20:00
UTC, and the project's scan-shift check failed at once on the final
netlist::

   SCAN_SHIFT FAIL scan_out[0] has 2 drivers in the netlist

The written netlist drove the port from the stitched chain's buffer
(``assign scan_out[0] = \scan_out[0]13527 ;``) and also held a net named
``scan_out[0]`` that a tie cell drives, which feeds four register inputs and
the constant output ``stat_data[23]``. A reading of the place and ECO
databases found this one port whose same-named net is not the port's net,
and none on the sixth pass. Taking the synthesis buffers out before
placement (commit e20e331) merged the constant net into the port's, and
scan stitching then gave the port a net of its own and left the old name on
the constant net. The sign-off run and the other checks were stopped by
their process ids, the ECO stage now renames a net that bears a port's name
without reaching the port (commit 4921606), and ``make signoff`` ran again
from the ECO stage at 20:05 UTC, with detailed routing up to date. The ECO
stage renamed 763 nets instead of 762 and gave the same figures.

Sign-off
--------

The second ``make signoff`` ran the sign-off command beside the views and
the project's own checks. Every own check passed, among them the scan shift
on the renamed netlist (16 chains, 10,481 flip-flops) and the clock check on
the extracted layout::

   CHECK PASS register_skew_slow 96.6 ps (at most 100), from u_tracker.g_lane[0].u_lane.current_ids[22]/CLK at 392.2 to u_launch.pending[649]/CLK at 488.8 ps
   CHECK PASS macro_skew_slow 65.2 ps (at most 100)
   CHECK PASS register_skew_fast 70.3 ps (at most 100)
   CHECK PASS macro_skew_fast 51.1 ps (at most 100)

The sign-off command passed 27 checks and failed only the routing check,
on the pending rows of the sixth pass's M4 marker, under which nothing
failed any more::

   FAIL  routing      6 of 8 items passed, 1825 s
         fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row tgl:routing:rules/Metal_Spacing/M4: remove the row
         fail pending/rules/Lef58EolKeepOut/M4: nothing fails under the pending row tgl:routing:rules/Lef58EolKeepOut/M4: remove the row
   SIGNOFF FAIL tgl (not signed off): 27 passed; failed: routing

The routed layout of this pass therefore has no routing marker, and the own
clock check, which the sixth pass missed at 108.9 ps, passes at 96.6 ps,
3.4 ps inside the project's bound. The three rows came out of
``signoff/pending`` (commit e43c236), which left it empty, and a third
``make signoff`` ran in the same folder at 20:46 UTC with every stage up to
date, the views rebuilt for the new commit in their headers, the own checks
again and the sign-off command with ``--record``.

The third ``make signoff`` ended at 21:27 UTC with::

   SIGNOFF PASS tgl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off command, the views and every own check passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - SS
     - TT
     - FF
   * - setup, func, capture and bist (ps)
     - +13.4
     - +153.7
     - +195.9
   * - setup, shift (ps)
     - +751.0
     - +880.3
     - +947.9
   * - hold, worst mode (ps)
     - +13.7
     - +10.2
     - +5.2
   * - worst slew (ps, at most 320)
     - 270.0
     - 260.3
     -
   * - clock slew at register pins (ps, at most 60 at TT)
     -
     - 45.3
     -
   * - port register skew (ps, at most 62.5)
     - 32.1
     -
     -

Routing has 0 opens, 0 shorts and 0 rule violations over 80,211 signal
nets. Static IR drop is 1.51% on VDD (10.6 mV) and 2.18% on VSS (15.3 mV),
the workload's power is 95.56 mW at TT, mutants are caught at 96.7% (all)
and 90% (control), coverage is 100% of lines and branches, and the
comparison with the RTL proves 10,599 registers' next states and 2,156
macro inputs equal. The project's own checks of the same build passed:
xcheck, scan shift, check-cells (SLVT 6.89%, 56.4% utilization),
check-clock (above), check-chains (655 to 656), the final floorplan check
(15 of 15), the memory test and 20 bad bits on the final netlist (21
passed) and idle-clocks.

The pin order (``doc/pins.rst``) and the chain table of ``doc/test.rst`` are
regenerated from this pass's final database. The pictures are
``pictures/full-pass-7-routed.png``, ``pictures/full-pass-7-place.png`` and
``pictures/full-pass-7-m2-usage.png``.

Not done in this record
-----------------------

The pass is not one uninterrupted run at a single commit: its stages up to
detailed routing ran at commit 5f0eeab and the ECO stage onward at commit
4921606, with the sign-off at e43c236. A run from an empty build folder at
the final commit, which is the release run, was not made. A
``signoff run --release -j 4`` on this build was started at 20:47 UTC beside
the third sign-off run, at low priority. By 21:48 UTC it had passed 24
checks with none failed, and drc, mutants, rtl and goals had not finished.
It was stopped unfinished and gave no verdict.

A second ``signoff run signoff/tgl.toml --release -j 8`` on the same build
and checkout (commit e43c236, with the run's own ``runs/signoff.csv``) was
started at 22:17 UTC on 2026-12-26, at low priority beside the synthesis,
placement and clock stages of the next pass, and finished in 2,766 s::

   PASS  drc          3 of 3 items passed, 2589 s
   PASS  mutants      2 of 2 items passed, 2694 s
   PASS  rtl          6 of 6 items passed, 2766 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tgl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars therefore pass on this pass's build. The release itself
rests on the release run, which rebuilds every stage from a clean checkout.
