Ninth pass, one make signoff
============================

The ninth pass is one ``make signoff THREADS=4 ROUTE_THREADS=14
VIEW_RUN="Ninth pass"`` in a fresh clone of commit 47b8211 with an empty
build folder, started at 16:54 UTC on 2026-12-27 and ended at 19:36 UTC with
no stop or resumption. The RTL is that of commit 00e23cf. It is the first
whole run of the designed clock tree, and the first with the ECO stage's
clock-driver swaps and its setup swaps to 15 ps (run record "Clock skew and
setup on the routed layout"). A run of commit 4a36c7d, the same flow without
the new ECO stage, had been started at 16:15 and was stopped at its clock
stage once those trials had shown the change; its place and clock-tree stages
gave the same databases as this pass.

The sign-off command gave SIGNOFF PASS, and the target ended with a failure,
since two of the project's own checks failed: the clock check (skew) and the
power split (clock network power). Release 1.1 is not declared on it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - synthesis
     - 422
     - 73,787 cells (sign-off's count)
   * - floorplan
     - 43
     -
   * - place
     - 645
     - the same database, byte for byte, as the eighth pass's; global
       placement -335.1 ps with the test inputs held at 0; no hold cells
   * - clock tree (``cts_tree``)
     - 641
     - 482 gates, 1,071 clock buffers (538 ``BUFx12``, 320 ``BUFx16f``, 185
       ``BUFx4``, 28 ``BUFx8``), no dummy loads; 4,160 scan inputs and 6 scan
       output paths moved by the chain reorder, no functional load changed;
       1,290 hold endpoints below 0 ps before repair
   * - repair (``cts``)
     - 425
     - 923 delay cells on scan inputs, then 1,152 hold cells; setup +18.2 ps
       at SS, hold +9.6 ps at FF
   * - global route
     - 707
     - no overflow, 902,601 um of wire; before repair setup -67.5 ps and hold
       -32.0 ps at FF; 206 more hold cells; after repair setup -4.1 ps (TNS
       -7.9 ps, a gate's enable) and hold +9.6 ps
   * - detailed route
     - 4,302
     - the router's counts 26,051, 4,289, 3,068, 58 and 0; 35.8 GB peak
   * - ECO
     - 350
     - routed setup +10.8 ps at SS, hold -1.0 ps at FF, clock skew 88.9 ps at
       SS; 16 clock-driver, 8 setup, 21 hold and 1 slew threshold-voltage
       swaps, then setup +19.7 ps, hold +5.0 ps and skew 75.0 ps, with no new
       cell and no new wire
   * - final and GDS
     - 229
     - 75,635 standard cells
   * - sign-off, views and own checks
     - about 1,900
     - sign-off SIGNOFF PASS; own clock check and power split failed

The ECO stage's clock swaps stopped at 75.0 ps, against their aim of 55 ps,
when no swap of the drivers of the two pins that set the skew narrowed it
further within the setup and hold floors::

   eco: routed clock skew 88.9 ps at SS
   skew swap: 88.9 ps at the start, between u_bist_pool_low.g_compare\[2\].captured\[50\]/CLK and u_task_table.g_bank\[2\].u_ram.g_macro.u_macro/clk
   ...
   skew swap: 16 swaps, 75.0 ps at the end (aim 55.0 ps)
   eco: after swaps setup 19.7 ps at SS, hold 5.0 ps, 0 slew or capacitance violations

Sign-off
--------

The sign-off command (``build/tgl/logs/signoff.log``)::

   figures: ... wire_length_um=7.4262e+05 power_mw=94.578 period_ns=1.25 setup_slack_ns=0.019734 hold_slack_ns=0.005049 timed_endpoints=91763 ...
   SIGNOFF PASS tgl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its clocks check gave 44.8 ps of clock slew at TT (at most 60; release 1.0
45.3 ps) and 18.8 ps of port register skew at SS (at most 62.5; release 1.0
32.1 ps). Static IR drop was 1.53% on VDD and 2.12% on VSS. The run wrote
its figures to ``runs/signoff.csv`` in its clone; that file is not committed,
since this pass is no release and the committed record stays release 1.0's.
``signoff run --release`` was not run on this build.

Own checks
----------

Passed: the four-state Icarus run, the scan shift simulation (16 chains,
10,481 flops), the SLVT share (6.63%) and utilization, the chain check
(655 to 656 flops), the final floorplan check (15 items), the memory test with
20 planted bad bits on the final netlist (21 passed), the idle clock check and
the hand-off views.

Failed, the clock check on the extracted layout::

   CHECK PASS register_insertion_slow mean 321.9 ps (at most 350) over 10481 registers
   CHECK FAIL register_skew_slow 75.0 ps (at most 60), from task_wgs[0]/CLK at 299.7 to u_tracker.u_pool.written_head[52]/CLK at 374.7 ps
   CHECK FAIL macro_skew_slow 74.8 ps (at most 60), between u_task_table.g_bank[2].u_ram.g_macro.u_macro/clk at 299.9 and u_tracker.u_pool.written_head[52]/CLK at 374.7 ps
   CHECK FAIL register_skew_fast 72.7 ps (at most 60), from u_bist_table.g_compare[1].captured[26]/CLK at 178.7 to ready_wgs[5]/CLK at 251.4 ps
   CHECK FAIL macro_skew_fast 68.1 ps (at most 60), between u_task_table.g_bank[2].u_ram.g_macro.u_macro/clk at 183.3 and ready_wgs[5]/CLK at 251.4 ps

Failed, the power split of the sign-off power check (``scripts/power_split``,
rerun after the run with the scan inputs' delay cells counted as hold
buffers, which moves 923 cells and 0.01 mW out of other logic)::

   macros by Liberty                     20    62.89
   macros, assumed by the check                22.40
   clock buffers                       1071     4.85
   dummy loads                            0     0.00
   clock gates                          482     0.26
     clock network                     1553     5.11
   flip-flops                         10481     2.28
   hold buffers                        2281     0.03
   other logic                       209299     1.87
   total (sign-off figure)                     94.58
   CHECK FAIL clock_network 5.11 mW (at most 4.5)
   CHECK PASS total 94.58 mW (below 95.56)

Why the routed skew grew
------------------------

The clock tree is the same, buffer for buffer, as the eighth pass's, whose
routed skews were 60.1 and 62.1 ps before its ECO stage and 54.1 and 51.6 ps
after the clock swaps of the ECO trial. Here the routed skew before the swaps
was 88.9 ps. For every clock pin of the tree, the wire delay from its driver
on the extracted layout was compared between the two passes (a script outside
the repository, not kept, on each pass's ECO database and ``eco_start.spef``):
over 12,060 pins the mean changed by 0.02 ps, 11 pins grew by more than
10 ps and 2 shrank by more than 10 ps. The eleven lie on two nets::

   clkbuf_leaf_60_clk_regs/A  net clknet_4_11__leaf_clk_regs: 20.1 -> 56.6 ps of wire (arrival 292.0 -> 327.1 ps)
   clkbuf_leaf_59_clk_regs/A  net clknet_4_11__leaf_clk_regs: 19.8 -> 56.4 ps
   clkbuf_leaf_58_clk_regs/A  net clknet_4_11__leaf_clk_regs: 18.8 -> 55.4 ps
   clkbuf_leaf_51_clk_regs/A  net clknet_4_11__leaf_clk_regs: 16.9 -> 54.2 ps
   (three more leaves of that net 28.8 to 31.8 ps more, and a fourth 13.3 ps more)
   clkbuf_leaf_44_clk/A       net clknet_4_7__leaf_clk: 21.2 -> 44.2 ps
   clkbuf_leaf_43_clk/A       net clknet_4_7__leaf_clk: 22.1 -> 43.3 ps
   clkbuf_leaf_46_clk/A       net clknet_4_7__leaf_clk: 9.4 -> 20.4 ps

``clknet_4_11__leaf_clk_regs`` is a ``BUFx16f`` driving 16 leaf buffers of
the free registers in the south-east, among them the output port registers
``ready_slot``, ``ready_wgs`` and ``ready_priority``. Its extracted
capacitance rose from 22.2 to 30.1 fF, and its routed length in the final
DEF from about 62 to 85 um (about 21 um more on M6 and 4 um more on M3). The
detour is already in the global route: its guides cover about 186 um of
tracks against 144 um on the eighth pass. The leaves behind it then clock
their registers about 37 ps later. A threshold-voltage swap moves a leaf by
a few picoseconds, so the ECO stage's swaps took back 13.9 ps of it and then
found no swap of the two extreme pins' drivers that narrowed the skew within
the setup and hold floors. The placement and the
tree are the same as the eighth pass's; what changed before global routing is
the 923 scan-input delay cells and the hold cells of the repair stage, which
moved cells and tracks near these nets.

So the routed skew follows a few clock nets that the global router detours,
and neither the clock stage's estimate nor the ECO stage sees it until the
wires exist. The global route stage, which already has the guides, is where
the next attempt can be judged: the skew on global-route parasitics, and the
clock nets whose routes run well beyond their Steiner length.

Release 1.0 against this pass
-----------------------------

Release 1.0's figures are those of its release run (commit b56034f), with
the clock census and the clock check of the current scripts run on its
final database and extraction. This pass's come from its own build. Hold
cells by stage are counted by ``scripts/clock_census`` on each stage's
saved database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Ninth pass
   * - power in the workload at TT (mW)
     - 95.56
     - 94.58
   * - macros by Liberty, assumed macro power (mW)
     - 62.89, 22.40
     - 62.89, 22.40
   * - clock network (mW): buffers, dummy loads, gates
     - 6.10: 5.76, 0.25, 0.09
     - 5.11: 4.85, 0.00, 0.26
   * - flip-flops, other logic, hold buffers (mW)
     - 2.28, 1.84, 0.05
     - 2.28, 1.87, 0.03
   * - clock buffers by kind
     - 1,953: 1,733 ``BUFx16f``, 126 ``BUFx12``, 94 ``BUFx4``
     - 1,071: 538 ``BUFx12``, 320 ``BUFx16f``, 185 ``BUFx4``, 28 ``BUFx8``
       (16 of them in another threshold voltage after the ECO stage)
   * - dummy loads, clock gates
     - 596, 220
     - 0, 482
   * - hold cells by stage: place, clock, global route, ECO; final
     - 723, 3,963, 372, 0; 5,058
     - 0, 2,075 (923 on scan inputs), 206, 0 (21 swaps); 2,281
   * - register insertion at SS, mean and latest (ps)
     - 431.6, 488.8
     - 321.9, 374.7
   * - register insertion at FF, mean and latest (ps)
     - 267.1, 311.4
     - 196.7, 251.4
   * - register and macro skew at SS (ps)
     - 96.6, 65.2
     - 75.0, 74.8
   * - register and macro skew at FF (ps)
     - 70.3, 51.1
     - 72.7, 68.1
   * - setup at SS, hold at FF (ps, sign-off)
     - +13.4, +5.2
     - +19.7, +5.0
   * - clock slew at TT, port register skew at SS (ps, sign-off)
     - 45.3, 32.1
     - 44.8, 18.8
   * - standard cells, synthesized and at the end
     - 73,787, 79,042
     - 73,787, 75,635
   * - wire length, global and detailed (um)
     - 892,382, 729,406
     - 902,601, 742,620
   * - global route stage, detailed routing (s)
     - 1,231, 9,857 (eight iterations)
     - 707, 4,302 (five iterations)

Against issue targets of release 1.1: met are the whole power figure (94.58
below 95.56 mW), hold cells (2,281, at most 2,529), mean insertion (321.9,
at most 350 ps), setup (+19.7, no lower than +13.4 ps), hold (+5.0 ps at FF,
+11.8 ps at TT) and sign-off; missed are the clock network power (5.11 mW
against 4.5) and both skews at SS (75.0 and 74.8 ps against 60). For the
skew this is the second attempt (the first was the eighth pass's clock stage,
60.1 and 62.1 ps), and for the clock network power the first measured.

Not checked
-----------

``signoff run --release`` was not run on this build. The clock power of the
eighth pass was never measured, so the clock network's figure has no
earlier attempt to compare.
