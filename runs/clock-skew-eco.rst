Clock skew and setup on the routed layout
=========================================

The eighth pass (run record "Eighth pass, to the GDS") missed the clock
plan's 60 ps by 0.1 ps of register skew and 2.1 ps of macro-to-register skew
at SS on its extracted layout, and release 1.0's +13.4 ps of setup by 7.3 ps.
These trials, run on 2026-12-27, looked for the cause of each and tried a fix
for it, first at the clock stage and then on the routed database. Each ran
four threads, with copies of the stage scripts outside the repository (not
kept) where a trial changed a script. The fix that was taken is in the ECO
stage of commit 47b8211.

Late gated branches at the clock stage
--------------------------------------

The clock stage of commit 4a36c7d on the eighth pass's placement (the same
database as the ninth pass's place stage, byte for byte) ends with the
registers at 317.2 to 368.7 ps at SS on placement parasitics, but 98% of them
lie between 320.1 and 358.9 ps. The latest are the registers of a few gates
whose outputs arrive late, for example::

   u_bist_pool_high.u_cg_capture.u_cell_copy_9  8 registers  368.5 to 368.7 ps
   u_ingest.u_cg_main.u_cell_copy_4, leaf 3     8 registers  363.6 to 366.7 ps
   u_tracker.u_pool.u_cg_held.u_cell, leaf 1    4 registers  365.3 to 366.0 ps

The library procedure ``advance_clock_gates`` (not used by the flow) moves a
gate whose registers arrive late to a tree net within reach that arrives
earlier by the excess. Two trials ran it after the macro pins were advanced,
with a tolerance of 12 ps and a reach of 40 um:

.. list-table::
   :header-rows: 1

   * - Clock stage
     - Gates moved
     - Registers, earliest / mean / latest (ps)
     - 1% / 99% (ps)
     - Worst sink slew (ps)
     - Hold endpoints below 0
   * - commit 4a36c7d
     - 0
     - 317.2 / 341.2 / 368.7
     - 320.1 / 358.9
     - 54.5
     - 1,290
   * - late gates moved
     - 88
     - 317.2 / 344.4 / 395.0
     - 319.9 / 378.0
     - 75.9 (7 pins over 60)
     - 1,445
   * - late gates moved, early leaves delayed at 12 ps in place of 20 ps
     - 88
     - 319.0 / 344.9 / 395.0
     - 321.0 / 378.0
     - 75.9 (7 pins over 60)
     - 1,437

Most moves went to the leaf nets of the gates' tree (for example nine gates
onto ``clknet_leaf_29_clk``), whose other gates then arrived later, so the
latest register moved from 368.7 to 395.0 ps. A third trial, which let the
gates move only to nets with no register or macro load, made the same first
moves and was stopped before its end. The idea was dropped.

Why the routed skew differs from the estimate
---------------------------------------------

On the routed layout of the eighth pass the whole tree arrives about 17 ps
earlier than estimated (mean 323.8 ps against 341.2 ps), but not evenly: the
earliest register moved from 317.2 to 296.3 ps and the latest from 368.7 to
356.5 ps. The skew is set by a handful of leaves at each end, which the
estimate cannot place, so the trials turned to the extracted layout itself.

Swaps on the routed database
----------------------------

ASAP7 cells keep their footprint and pins across threshold voltages, so a
swap needs no new wire and the extraction still holds. Two trials ran the ECO
stage (``flow/tgl/eco.tcl``) on the eighth pass's routed database
(``route.odb``, whose netlist still has the fault of review row C9 in one
launch-queue input; the slacks and skews below are timing figures only).

1. Setup swaps aimed at 15 ps in place of 5 ps. Eight endpoints were below
   15 ps; one SLVT swap, four hold swaps and one slew swap gave::

      eco: routed setup 6.1 ps at SS, hold -0.5 ps, 0 slew or capacitance violations
      eco: after swaps setup 15.5 ps at SS, hold 4.9 ps, 0 slew or capacitance violations

2. The same, with clock-driver swaps first (``swap_clock_vt_for_skew`` in
   ``flow/lib/eco.tcl``). Each step takes the pair of pins that sets the
   skew (register spread, or macro pin against register), swaps the late
   pin's clock driver to a faster flavor or the early pin's to a slower one,
   going up to four levels of the tree, and keeps the swap only if the skew
   narrows, setup and hold stay above their floors and a slowed driver's
   loads stay within 55 ps of slew at SS. Thirteen swaps reached the aim of
   55 ps (seven drivers faster, among them one clock gate, and six slower)::

      skew swap: 62.1 ps at the start, between u_launch.pending\[883\]/CLK and u_task_table.g_bank\[2\].u_ram.g_macro.u_macro/clk
      skew swap: u_launch.u_bitmap.g_word\[55\].u_cg_word.u_cell to ICGx4_ASAP7_75t_L, skew 61.7 ps
      ...
      skew swap: clkbuf_4_3__f_clk_regs to BUFx16f_ASAP7_75t_R, skew 54.1 ps
      skew swap: 13 swaps, 54.1 ps at the end (aim 55.0 ps)
      eco: 13 clock skew, 1 setup, 4 hold and 1 slew swaps in build/tgl/eco_swaps.tcl
      eco: after swaps setup 15.5 ps at SS, hold 5.0 ps, 0 slew or capacitance violations

   ``scripts/check_clock`` on the result with the same extraction::

      CHECK PASS register_insertion_slow mean 324.1 ps (at most 350) over 10481 registers
      CHECK PASS register_skew_slow 54.1 ps (at most 60), from u_bist_table.g_compare[1].captured[26]/CLK at 299.8 to u_bist_pool_low.g_compare[0].captured[61]/CLK at 353.9 ps
      CHECK PASS macro_skew_slow 51.6 ps (at most 60), between u_task_table.g_bank[2].u_ram.g_macro.u_macro/clk at 302.3 and u_bist_pool_low.g_compare[0].captured[61]/CLK at 353.9 ps
      CHECK PASS register_skew_fast 46.1 ps (at most 60), from u_bist_table.g_compare[1].captured[26]/CLK at 178.5 to u_bist_pool_low.g_compare[0].captured[61]/CLK at 224.6 ps
      CHECK PASS macro_skew_fast 39.5 ps (at most 60), between u_task_table.g_bank[2].u_ram.g_macro.u_macro/clk at 185.1 and u_bist_pool_low.g_compare[0].captured[61]/CLK at 224.6 ps

   The six slowed drivers' loads saw at most 47.6 ps of slew at SS
   (``clkbuf_4_3__f_clk_regs``, 11 loads). The guard as first tried read
   only register, gate and macro loads; the committed one reads every load,
   buffer inputs too, and would have kept the same thirteen swaps.

The ECO stage of commit 47b8211 does both: clock-driver swaps to 55 ps, then
setup swaps to 15 ps, then hold and slew swaps, and it counts setup below
15 ps and skew above 55 ps as misses to repair.

Not checked
-----------

Sign-off was not run on either trial. The clock slew at TT, which sign-off
bounds at 60 ps, was not measured on the swapped drivers. The ninth pass is
the first full pass with this stage.
