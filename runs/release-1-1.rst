Tenth pass, the release 1.1 run
===============================

The tenth pass is one ``make signoff THREADS=4 ROUTE_THREADS=14
VIEW_RUN="Tenth pass"`` in a fresh clone of commit a4c829a with an empty
build folder, started at 21:58 UTC on 2026-12-27 and ended at 00:59 UTC on
2026-12-28 with no stop or resumption. The RTL is that of commit 00e23cf. It
is the first whole run of the two changes judged on the ninth pass's
databases (run record "Clock trials after the ninth pass"): the global route
stage gives a detoured clock net's far loads a driver of their own and
routes again and repairs in a session of its own, and the clock stage takes
the builder's 255 leaf buffers from ``BUFx16f`` to ``BUFx8``.

The sign-off command gave SIGNOFF PASS, every one of the project's own
checks passed on the same build, and ``signoff run --release`` on that
build gave SIGNOFF PASS (section "Release sign-off"). Every target of
release 1.1 is met, so this run is release 1.1. ``--record`` wrote
``runs/signoff.csv``, which is committed from this run's clone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - synthesis
     - 563
     - 73,787 cells (sign-off's count)
   * - floorplan
     - 58
     -
   * - place
     - 664
     - the same database, byte for byte, as the eighth and ninth passes'
       (md5 6fdf38ec...); setup -84.6 ps at SS with an ideal clock; no hold
       cells
   * - clock tree (``cts_tree``)
     - 528
     - 482 gates; 1,115 clock buffers (532 ``BUFx12``, 283 ``BUFx8``, 235
       ``BUFx4``, 65 ``BUFx16f``), no dummy loads; 255 leaf buffers taken to
       ``BUFx8``, 28 buffers split slow nets, 198 delay buffers at gates, 37
       at early leaves; 1,272 hold endpoints below 0 ps before repair
   * - repair (``cts``)
     - 431
     - 888 delay cells on scan inputs, then 950 hold cells; setup +23.1 ps
       at SS, hold +9.7 ps at FF
   * - global route
     - 1,091
     - skew 78.0 ps at SS on the first route; one clock driver copied for
       detoured loads, 63.1 ps after the copy and a second whole route; 133
       hold cells; after repair setup +31.0 ps and hold +9.8 ps; no
       overflow, 903,737 um of wire
   * - detailed route
     - 4,711
     - the router's counts 26,124, 4,299, 3,339, 71, 7, 4, 4 and 0 over
       eight iterations; 34.9 GB peak
   * - ECO
     - 440
     - routed setup +6.0 ps at SS, hold +0.7 ps at FF, clock skew 69.2 ps
       at SS; 10 clock-driver, 2 setup, 7 hold and 1 slew threshold-voltage
       swaps, then setup +18.4 ps, hold +5.8 ps and skew 59.7 ps, with no
       new cell and no new wire
   * - final and GDS
     - 342
     - 75,368 standard cells
   * - sign-off, views and own checks
     - about 1,980
     - every part passed

The global route stage's lines::

   route: clock skew 78.0 ps at SS on the global route
   route: 1 clock drivers copied for detoured loads
   route: clock skew 63.1 ps at SS after the copies
   global_route_repaired worst setup slack slow 31.0 ps
   global_route_repaired worst hold slack fast 9.8 ps slow 26.7 ps

These are the figures that the trial of the same two changes gave on the
ninth pass's databases (run record "Clock trials after the ninth pass"),
since the place stage's database is the same and the thread count was
the same.

The ECO stage's clock swaps stopped at 59.7 ps, short of their aim of
55 ps, when no swap of the extreme pins' drivers narrowed the skew further
within the setup and hold floors::

   eco: routed clock skew 69.2 ps at SS
   skew swap: 69.2 ps at the start, between u_tracker.u_pool.held_slot\[0\]/CLK and u_task_table.g_bank\[2\].u_ram.g_macro.u_macro/clk
   ...
   skew swap: 10 swaps, 59.7 ps at the end (aim 55.0 ps)
   eco: after swaps setup 18.4 ps at SS, hold 5.8 ps, 0 slew or capacitance violations

Sign-off
--------

The sign-off command (``build/tgl/logs/signoff.log``)::

   PASS  power        3 of 3 items passed, 1155 s
   PASS  clocks       20 of 20 items passed, 1560 s
   PASS  rtl          6 of 6 items passed, 1630 s
   PASS  routing      6 of 6 items passed, 1958 s
   figures: ... wire_length_um=7.4155e+05 power_mw=93.616 period_ns=1.25 setup_slack_ns=0.018417 hold_slack_ns=0.005831 ...
   SIGNOFF PASS tgl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its clocks check gave 38.0 ps of clock slew at TT (at most 60; release 1.0
45.3 ps) and 23.1 ps of port register skew at SS (at most 62.5; release 1.0
32.1 ps). Static IR drop was 1.52% on VDD (10.6 mV) and 2.05% on VSS
(14.4 mV). Setup was +18.4 ps at SS in func, capture and bist and +861 ps in
shift; hold +5.8 ps at FF and +14.1 ps at TT, with no negative hold slack in
any mode at any corner.

Release sign-off
----------------

``signoff run signoff/tgl.toml --release --out <own folder>`` ran on this
run's build, from the same clone, started at 01:00 UTC on 2026-12-28 once
``make signoff`` had ended, and finished in 1,779 s::

   PASS  rtl          6 of 6 items passed, 1617 s
   PASS  routing      6 of 6 items passed, 1779 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tgl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the sign-off run above, and its record check
compared them with the ``runs/signoff.csv`` that this run wrote.

Own checks
----------

Every own check passed on the same build: the four-state Icarus run, the
scan shift simulation (16 chains, 10,481 flops), the SLVT share (6.67%) and
utilization, the chain check (655 to 656 flops), the final floorplan check
(15 items), the memory test with 20 planted bad bits on the final netlist
(21 passed), the idle clock check and the hand-off views.

The clock check on the extracted layout::

   CHECK PASS register_insertion_slow mean 326.7 ps (at most 350) over 10481 registers
   CHECK PASS register_skew_slow 59.7 ps (at most 60), from u_tracker.g_counter[1].u_bank.last_word[29]/CLK at 300.0 to u_bist_register_file.g_compare[4].captured[8]/CLK at 359.7 ps
   CHECK PASS macro_skew_slow 59.6 ps (at most 60), between u_task_table.g_bank[1].u_ram.g_macro.u_macro/clk at 300.1 and u_bist_register_file.g_compare[4].captured[8]/CLK at 359.7 ps
   CHECK PASS register_skew_fast 47.0 ps (at most 60), from u_bist_table.g_compare[3].captured[117]/CLK at 179.4 to u_bist_register_file.g_compare[3].captured[52]/CLK at 226.4 ps
   CHECK PASS macro_skew_fast 44.2 ps (at most 60), between u_task_table.g_bank[1].u_ram.g_macro.u_macro/clk at 182.2 and u_bist_register_file.g_compare[3].captured[52]/CLK at 226.4 ps

The power split of the sign-off power check (``scripts/power_split``)::

   macros by Liberty                     20    62.89
   macros, assumed by the check                22.40
   clock buffers                       1116     3.89
   dummy loads                            0     0.00
   clock gates                          482     0.26
     clock network                     1598     4.16
   flip-flops                         10481     2.28
   hold buffers                        1971     0.02
   other logic                       209652     1.87
   total (sign-off figure)                     93.62
   CHECK PASS clock_network 4.16 mW (at most 4.5)
   CHECK PASS total 93.62 mW (below 95.56)

The clock network came to 4.16 mW against the 4.2 mW that the trial had
estimated from the ninth pass's instance table and the Liberty's energies.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are those of its release run (commit b56034f), with
the clock census and the clock check of the current scripts run on its
final database and extraction (as in run record "Ninth pass, one make
signoff"). Release 1.1's come from this run's build. Hold cells by stage
are counted by ``scripts/clock_census`` on each stage's saved database
(``make clock-census``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - power in the workload at TT (mW)
     - 95.56
     - 93.62
   * - macros by Liberty, assumed macro power (mW)
     - 62.89, 22.40
     - 62.89, 22.40
   * - clock network (mW): buffers, dummy loads, gates
     - 6.10: 5.76, 0.25, 0.09
     - 4.16: 3.89, 0.00, 0.26
   * - flip-flops, other logic, hold buffers (mW)
     - 2.28, 1.84, 0.05
     - 2.28, 1.87, 0.02
   * - clock buffers by kind
     - 1,953: 1,733 ``BUFx16f``, 126 ``BUFx12``, 94 ``BUFx4``
     - 1,116: 532 ``BUFx12``, 283 ``BUFx8``, 235 ``BUFx4``, 66 ``BUFx16f``
       (10 of them in another threshold voltage after the ECO stage)
   * - dummy loads, clock gates
     - 596, 220
     - 0, 482
   * - hold cells by stage: place, clock, global route, ECO; final
     - 723, 3,963, 372, 0; 5,058
     - 0, 1,838 (888 on scan inputs), 133, 0 (7 swaps); 1,971
   * - register insertion at SS, mean and latest (ps)
     - 431.6, 488.8
     - 326.7, 359.7
   * - register insertion at FF, mean and latest (ps)
     - 267.1, 311.4
     - 197.5, 226.4
   * - register and macro skew at SS (ps)
     - 96.6, 65.2
     - 59.7, 59.6
   * - register and macro skew at FF (ps)
     - 70.3, 51.1
     - 47.0, 44.2
   * - setup at SS, hold at FF (ps, sign-off)
     - +13.4, +5.2
     - +18.4, +5.8
   * - clock slew at TT, port register skew at SS (ps, sign-off)
     - 45.3, 32.1
     - 38.0, 23.1
   * - static IR drop, VDD and VSS
     - 1.51%, 2.18%
     - 1.52%, 2.05%
   * - standard cells, synthesized and at the end
     - 73,787, 79,042
     - 73,787, 75,368
   * - wire length, global and detailed (um)
     - 892,382, 729,406
     - 903,737, 741,554
   * - global route stage, detailed routing (s)
     - 1,231, 9,857 (eight iterations)
     - 1,091, 4,711 (eight iterations)

Against the targets of release 1.1:

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
   * - clock network at most 4.5 mW, whole figure below 95.56 mW
     - 4.16 mW, 93.62 mW: met
   * - register and macro-to-register skew at most 60 ps at SS on the
       extracted layout; mean register insertion at SS at most 350 ps
     - 59.7 and 59.6 ps, 326.7 ps: met, with 0.3 ps to spare on the skew
   * - hold buffers in the final netlist at most 2,529
     - 1,971: met
   * - setup at SS no lower than +13.4 ps; hold not negative
     - +18.4 ps; +5.8 ps worst (FF): met
   * - SIGNOFF PASS from one whole ``make signoff``, ``--release`` PASS,
       every own check, the memory test with 20 bad bits on the final
       netlist
     - met (this record)

The skew target was met at the third attempt: the eighth pass's clock stage
(60.1 and 62.1 ps), the ninth pass (75.0 and 74.8 ps), and this pass. The
clock network's power was met at the second measured attempt (ninth pass
5.11 mW).

Weaknesses
----------

- The register skew at SS is 59.7 ps against the plan's 60 ps, 0.3 ps
  inside, and the ECO stage's swaps stopped 4.7 ps short of their own aim
  of 55 ps. A change that moves a clock wire by a few picoseconds can take
  the layout past the bound, and only the routed extraction shows it.
- The global route stage's second route is a whole one: it moves other
  wires as well as the copied driver's, and its skew (63.1 ps) is read on
  global-route parasitics, not on the routed layout (69.2 ps before the
  ECO stage's swaps).
- The clock gates' insertion at SS spans 81.9 ps (235.1 to 317.0 ps), which
  the project's clock check does not bound; their skew enters only through
  the registers that they clock.

What was not run
----------------

The memory macros have only typical timing views, so every slack through a
macro, the power and the IR drop are estimates. The kit has no LVS deck and
no antenna rules, so the sign-off command's LVS traces metal to the cells'
pins without extracting devices, and no antenna check runs. The clock
network's power is split by cell kind only in the groups above; no split by
tree level was made for this run.
