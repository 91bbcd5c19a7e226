Eighth pass, to the GDS
=======================

The eighth pass ran the flow of commit 9c9c5d9 on 2026-12-27 through
placement, the clock tree, global and detailed routing, the ECO stage, the
final stage and the GDS, with ``THREADS=4`` and ``ROUTE_THREADS=14``. The
stages from the ECO on ran from a checkout of that commit, since later
commits change a file that every stage reads. Its build
folder started from the release run's synthesis and floorplan, whose inputs
are unchanged, so both stages were up to date by content. It is the first
pass with the designed clock tree (plan, "Clocking"), the test inputs held
at 0 through global placement, chains in clock-branch order and hold repaired
only after the tree. Neither ``make signoff`` nor the sign-off command as a whole ran on it.
Only the sign-off power check ran, and its workload failed on the final
netlist (below), so this pass's netlist is wrong and its layout is no
candidate for a release.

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
   * - detailed route
     - 3,902
     - the router's counts 26,462, 4,532, 3,318, 64, 2, 2 and 0 (release run
       28,160 to 0 in eight iterations and 9,857 s); 37.4 GB peak
   * - ECO
     - 254
     - routed setup +6.1 ps at SS and hold -0.5 ps at FF on the extracted
       layout (release run +13.4 ps and -0.3 ps); 4 hold and 1 slew
       threshold-voltage swaps, then hold +4.9 ps, with no new cell
   * - final and GDS
     - about 250
     - 1,783 hold cells in the final netlist (release run 5,058); 223,096
       instances with fill and taps, 54.9% utilization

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

``make check-clock-fault`` on the same database, which delays the latest
register's and then the latest macro's clock pin by eight ``BUFx2``, fails
both times against the new bound, as it must::

   CHECK FAIL register_skew_slow 204.9 ps (at most 60)
   CHECK FAIL macro_skew_slow 253.4 ps (at most 60)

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

A second repair on this pass's saved tree, with the failing scan inputs
given their own ``HB1xp67`` delay cells before the generic hold repair (as
the global route stage already did), ended the clock stage at +18.2 ps of
setup instead of +11.5 ps, with 2,069 hold cells instead of 1,695 (924 on
scan inputs). Its worst path is then a macro input, not a gate's enable. The
flow takes it from commit a25abdc on, and it has not been routed.

Clock check on the routed layout
--------------------------------

``scripts/check_clock`` on the ECO stage's database with its extracted
parasitics (``eco_start.spef``; the ECO stage's swaps change no clock net)::

   CHECK PASS register_insertion_slow mean 323.8 ps (at most 350) over 10481 registers
   CHECK FAIL register_skew_slow 60.1 ps (at most 60), from u_tracker.g_lane[1].u_lane.current_left[1]/CLK at 296.3 to u_launch.pending[883]/CLK at 356.5 ps
   CHECK FAIL macro_skew_slow 62.1 ps (at most 60), between u_task_table.g_bank[2].u_ram.g_macro.u_macro/clk at 294.3 and u_launch.pending[883]/CLK at 356.5 ps
   CHECK PASS register_skew_fast 46.1 ps (at most 60)
   CHECK PASS macro_skew_fast 42.3 ps (at most 60)

Against release 1.0's 96.6 ps and 65.2 ps at SS (mean 431.6 ps), the routed
skews fell by 36.5 ps and 3.1 ps, and grew by 8.6 ps and 7.8 ps from the
clock stage's estimate. Both miss the plan's 60 ps, the register skew by
0.1 ps and the macro skew by 2.1 ps, as review row C5 warned. Routed setup
(+6.1 ps) misses release 1.0's +13.4 ps. These are the first attempt at
both targets.

Power check and a fault in the chain reorder
--------------------------------------------

``signoff run signoff/tgl.toml --only power`` on the final layout stopped in
its workload, which the power figure rests on::

   error run: the workload +test=workload fails on the final netlist: BENCH FAIL: cycle 570:
   launch of packet 20 carries descriptor 5ebcddff30280fe488dba07d00000014 wgs 320, expected ... wgs 149

The chain reorder had moved the start of each scan output's path to the
chain's new last flop. On chain 15 that start was taken to be the first
buffer after the old last flop, ``wire14412``, which also fed a functional
gate. In the final netlist that buffer is driven by
``u_tracker.accept_slot[6]`` instead of
``u_launch.g_queue[3].u_queue.head[40]``::

   place:  wire14412 driven by u_launch.g_queue\[3\].u_queue.head\[40\]  loads _089480_/A1, wire14411/A
   final:  wire14412 driven by u_tracker.accept_slot\[6\]                  loads _089480_/A1, wire14411/A

The scan shift simulation on this pass's clock-stage netlist had passed
(16 chains, 10,481 flops), since it shifts with ``scan_en`` high and reads
no functional path. Commit eb61e1e moves only the first pin on the port's
own path whose net feeds nothing else. On the last trial's tree the
reorder then changes the driver of exactly 7 pins, each the start of a scan
output's path, and of no functional load. No power figure came from this
pass, and the clock-network target stays unmeasured.

Commit 48d9937 makes the reorder stop the clock stage if any functional
load ends with a new driver. Rerun on this pass's placement, the clock
stage moved 4,160 scan inputs and 6 scan output paths and changed no
functional load. With a planted fault (a copy of the stage's procedures,
outside the repository and not kept, that also moved the first reordered
flop's data input) the reorder stopped as it must::

   scan: the chain reorder moved u_tracker.u_slot_table.g_group\[12\].g_entry\[7\].value\[0\]/D from _123824_ to ...

The same rerun then repaired in the stage of its own with the flow of commit
48d9937 (scan inputs given their own delay cells first): setup +18.2 ps at
SS, hold +9.6 ps at FF, 923 delay cells on scan inputs and 2,067 hold cells
in all. It was not routed.
