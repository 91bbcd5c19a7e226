Eighth pass, to global routing
==============================

The eighth pass ran the flow of commit 9c9c5d9 on 2026-12-27 through
placement, the clock tree and global routing, with ``THREADS=4``. Its build
folder started from the release run's synthesis and floorplan, whose inputs
are unchanged, so both stages were up to date by content. It is the first
pass with the designed clock tree (plan, "Clocking"), the test inputs held
at 0 through global placement, chains in clock-branch order and hold repaired
only after the tree. Detailed routing was started on its global route and
stopped unfinished (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - place
     - 698
     - global placement -335.1 ps with the test inputs held at 0 (release
       run -47,678.4 ps with them free); worst path not from a test input
       +48.8 ps at the end of the stage (release run -59.7 ps); no hold cells
       (release run 723); 78,810 instances
   * - clock tree (``cts_tree``)
     - 623
     - 262 gate copies, 482 gates (233 driving their registers, 249 through
       one leaf level); 1,071 clock buffers and no dummy loads; 4,160 scan
       inputs moved by the chain reorder; 1,290 hold endpoints below 0 ps
       before repair (288 scan inputs, 471 data inputs, 522 macro inputs)
   * - repair (``cts``)
     - 337
     - setup +11.5 ps at SS (WNS 0), hold +9.6 ps at FF; 2,062 endpoints
       below the 10 ps hold margin, 1,695 hold cells (release run 3,963 at
       this stage, 4,686 with the place stage's); 81,897 instances, 54.8%
       utilization
   * - global route
     - 616
     - no overflow, 904,401 um of wire (release run 892,382 um); before
       repair setup -61.4 ps (TNS -658.7 ps) and hold -4.7 ps at FF (release
       run -62.3 ps, -1,540.3 ps and -19.7 ps); 102 hold endpoints and 88
       more hold cells (release run 386 and 372); after repair setup +4.4 ps
       and hold +9.0 ps (release run +30.7 ps and +9.7 ps); 82,318 instances

The worst setup path after repair is a gate's enable, launched at 340.7 ps
and checked at the gate's clock pin at 239.5 ps::

   Endpoint: u_tracker.u_slot_table.g_group[15].u_cg_group.u_cell_copy_2/ENA   slack 11.5 (MET)

A gate's clock pin arrives about 57 ps before its registers, since the tree
balances the registers, and the gates' tree shares no clock path with the
registers' tree (review row C3). The release run's clock stage ended at
+48.4 ps, so global routing starts with less setup margin than before.

Clock check on the clock tree
-----------------------------

``scripts/check_clock`` on the clock stage's database with parasitics
estimated from placement, with the bounds of the new plan::

   CHECK PASS register_insertion_slow mean 341.2 ps (at most 350) over 10481 registers
   CHECK PASS register_skew_slow 51.5 ps (at most 60)
   CHECK PASS macro_skew_slow 54.3 ps (at most 60)
   CHECK PASS register_skew_fast 36.0 ps (at most 60)
   CHECK PASS macro_skew_fast 32.1 ps (at most 60)

The release run's own clock check on its extracted layout read 96.6 ps and
65.2 ps at SS with a mean insertion of 431.6 ps, so its layout fails these
bounds. The worst clock-tree slew that the check reports is 106.3 ps at SS at
the input of the builder's root buffer, on the wire from the clock pin.
Sign-off measures the clock slew at the register clock pins (45.3 ps at TT
on the release run, with 170.3 ps at a buffer input at SS), so this is listed
and not a sign-off miss.

Hold cells by stage
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - This pass
     - Release run
     - Why
   * - place
     - 0
     - 723
     - the release run repaired hold on the ideal clock
   * - clock tree and repair
     - 1,695
     - 3,963
     - shift paths, macro inputs and data paths below the 10 ps margin at FF
       once the tree is propagated
   * - global route
     - 88
     - 372
     - the same margin on the globally routed wires
   * - total after global route
     - 1,783
     - 5,058
     -

The release run added no hold cell after global routing, so the last row is
also its final count.

Setup after global route
------------------------

The worst path after the global route's repair is a gate's enable again, at
+4.4 ps against the release run's +30.7 ps at this stage::

   u_launch.u_bitmap.g_word[28].u_cg_word.u_cell/ENA (ICGx4_ASAP7_75t_R) 1402.72 1398.27    4.45 (MET)

It starts at ``u_launch.clear_slot[6]``, clocked at 351.1 ps, passes a hold
cell of 108.6 ps that serves a short path sharing its start, and ends at a
gate clocked at 261.3 ps with 70.6 ps of setup time. The release run lost
17.3 ps from this stage to the routed layout, so this pass is expected to
need the ECO stage's setup swaps, and release 1.0's +13.4 ps at SS is at risk.
