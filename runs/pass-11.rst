Eleventh pass, the layout of the four-lane RTL
==============================================

The eleventh pass is the layout of the RTL of commit d319492: four walker
lanes, the completion intake's pauses and the pool's hold per bank, the
refill's counter-read priority, the first-successor marks and the queue
take, and the refill scanner's word pick (run record "Launch-rate, refill
and wake-up cases"), with the shift-mode constraints that hold ``scan_en`` on
the scan flip-flops' SE pins alone. The flow is that of release 1.1.

It ran in a fresh clone of commit eaf0076, whose difference from d319492
lies only in the testbench, the sign-off configuration, the documents and
the run records, with an empty build folder and the thread count pinned:
``make groute THREADS=4 ROUTE_THREADS=14`` from 10:35 UTC on 2026-12-28,
then ``make signoff THREADS=4 ROUTE_THREADS=14 VIEW_RUN="Eleventh pass"``
in the same clone from 14:30 UTC, which found every stage to global route
up to date by its content stamps and went on from detailed routing. The
machine stood idle between the two commands. An earlier run of the same
commit d319492 on another machine reached detailed routing with the same
figures at every stage that it logged, and was lost with that machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - synthesis
     - 351
     - 82,306 standard cells (11,032 flip-flops, 222 clock gates,
       10,221.7 um2), 20 macros; 15.9% SLVT
   * - floorplan
     - 26
     -
   * - place
     - 409
     - 86,898 instances, 56.0% utilization; setup -86.4 ps at SS with an
       ideal clock; hold -11.2 ps at FF
   * - clock tree (``cts_tree``)
     - 501
     - 360 gate copies, 582 gates; 289 leaf buffers taken to ``BUFx8``, 22
       buffers split slow nets, 307 delay buffers at gates, 4 at macro clock
       pins, 67 at early leaves; register arrivals 323.4 to 379.6 ps at SS
       on placement estimates (mean 348.5 ps); 1,335 hold endpoints below
       0 ps before repair
   * - repair (``cts``)
     - 293
     - 980 delay cells on scan inputs, then 1,094 hold buffers; setup
       +26.5 ps at SS, hold +9.9 ps at FF; 57.3% utilization
   * - global route
     - 1,215
     - skew 102.8 ps at SS on the first route; three clock drivers copied
       for detoured loads, 97.7 ps after the copies and a second whole
       route; 10 buffers by the design repair and 253 hold buffers; after
       repair setup +29.2 ps at SS and hold +9.7 ps at FF; no overflow
   * - detailed route
     - 2,382
     - the router's counts 31,686, 5,251, 3,882, 93, 4, 3, 3 and 0 over
       eight iterations; 38.3 GB peak
   * - ECO
     - 221
     - routed setup -19.4 ps at SS, hold -4.0 ps at FF, clock skew 115.5 ps
       at SS; 23 clock-driver, 9 setup, 6 hold and 1 slew
       threshold-voltage swaps, then setup +15.4 ps, hold +5.5 ps by the
       stage's own port budgets and skew 90.1 ps, with no new cell and no
       new wire
   * - final and GDS
     - 159
     - 84,493 standard cells; the final report's hold at FF -4.0 ps
   * - sign-off, views and own checks
     - about 1,100
     - sign-off FAIL (one check), three own checks fail

The ECO stage's clock swaps stopped at 90.1 ps, far from their aim of
55 ps::

   eco: routed clock skew 115.5 ps at SS
   skew swap: 115.5 ps at the start, between u_tracker.u_pool.written_head\[5\]/CLK and ready_wgs\[34\]/CLK
   skew swap: 23 swaps, 90.1 ps at the end (aim 55.0 ps)
   eco: after swaps setup 15.4 ps at SS, hold 5.5 ps, 0 slew or capacitance violations

Clock skew
----------

The register skew at SS was 102.8 ps on the first global route and 97.7 ps
after the global route stage copied three detoured clock drivers, against
the clock stage's spread of 56.2 ps on placement estimates (registers 323.4
to 379.6 ps). The latest registers are the pool's per-bank hold registers
(``u_tracker.u_pool.held_head`` and ``written_head``), which the four-lane
RTL adds, and the memory test's capture groups. On the global-route
database, read in an earlier run of the same commit whose stage figures were
the same, the free tree's level-3 buffer ``clkbuf_3_3_0_clk`` near x = 71 um
drives leaf buffers at x = 115 to 122 um across the pool macros; the global
route takes that net round the macros, and the leaf buffers' inputs arrive
about 70 ps later than the placement estimate that the clock stage balances
(``clkbuf_leaf_57_clk/A`` 244.3 ps estimated, 315.6 ps routed, at SS). The
global route stage's copy of the driver near the far loads does not recover
it, since the copy's own input net takes the same way round, and the ECO
stage's swaps on the drivers of the extreme pins climb four levels without
closing the gap. The clock stage balances on placement estimates that do
not see the macros; balancing the tree on a global route, or giving the far
leaves a branch of their own from a level that does not cross the macros,
is the next attempt.

Sign-off
--------

``make signoff`` ran the sign-off command, the views and the own checks
twice on this build. The first time (from commit eaf0076) the command
failed two checks: hold in shift mode at FF, and ``sdc``, since ``scan_en``,
which the shift mode now times, had no port budget in the sign-off
configuration; the own scan shift and memory-test sweeps stopped, since the
netlist simulation had no model for the low-Vt clock gate that the ECO
stage's skew swaps had chosen. After commits 01da40c (the netlist
simulation's clock-gate models), c6a49d4 (``scan_en``'s budget in shift) and
be67460 (the ECO stage as before, see below), the same clone ran ``make
signoff`` again from 15:54 UTC: the ECO stage ran again and wrote the same
database (the final stage was up to date by its content stamp), and the
command and every own check ran on that build. Its figures::

   FAIL  slack        71 of 72 items passed, 393 s
           fail hold/shift/FF: -0.004233 ns (at least 0), scan_in[2] to u_tracker.u_slot_table.g_group[22].g_entry[23].value[1]/SI; 5 of 24911 endpoints miss, by 0.01481 ns in all
   PASS  sdc          38 of 38 items passed, 951 s
   figures: ... synth_cells=82306 ... wire_length_um=8.4195e+05 power_mw=94.876 period_ns=1.25 setup_slack_ns=0.015429 hold_slack_ns=-0.004233 ...
   SIGNOFF FAIL tgl (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup was +15.4 ps at SS in func, capture and bist and +850 ps in shift.
Hold was +4.9 ps at FF and +10.9 ps at TT in func, capture and bist, and
in shift +5.5 ps at SS, +0.3 ps at TT and -4.2 ps at FF. The clocks check
gave 45.0 ps of clock slew at TT and 25.6 ps of port register skew at SS.
Static IR drop was 1.50% on VDD (10.5 mV) and 2.04% on VSS (14.3 mV).
Mutants: 30 of 30 caught, 18 of 20 in control; coverage 100% of lines and
branches with the completion intake's two-pop arms counted.
``signoff run --release`` was not run, since the run fails.

The shift hold miss: the five inputs are scan inputs that reach SI pins
through two hold buffers. The SDC measures each port's budget from the
register whose clock arrives nearest the mean when the SDC is read. The
ECO stage reads it on the routed tree, before its clock swaps, and saw
+5.5 ps; sign-off reads it on the final tree, whose mean the swaps moved,
and the reference register's clock at FF comes 9.5 ps earlier. A trial
(commit c6a49d4) read the SDC again after the clock swaps: the stage then
saw the miss, but 16 hold swaps left -4.1 ps, the hold repair added no
buffer, and the whole-layout reroute that followed reported a pin without
an access point (DRT-1231) and was stopped. Commit be67460 took the stage
back, so the layout is this pass's. A hold buffer on each of the five
inputs with an incremental reroute is the next attempt.

Own checks
----------

On the second sign-off: the four-state Icarus run, the scan shift
simulation (16 chains, 11,032 flops), the cell check (SLVT 9.83%, 46.89% of
the free area), the chain check (689 to 690 flops), the memory test with 20
planted bad bits on the final netlist (21 passed), the idle clock check and
the hand-off views passed. Three failed::

   CHECK PASS register_insertion_slow mean 336.0 ps (at most 350) over 11032 registers
   CHECK FAIL register_skew_slow 90.1 ps (at most 60), from u_task_table.g_bank[1].buffer_data[100]/CLK at 309.1 to u_tracker.u_pool.held_head[77]/CLK at 399.2 ps
   CHECK FAIL macro_skew_slow 89.1 ps (at most 60), between u_tracker.g_counter[2].u_bank.u_ram.g_macro.u_macro/wclk at 310.1 and u_tracker.u_pool.held_head[77]/CLK at 399.2 ps
   CHECK FAIL register_skew_fast 81.3 ps (at most 60), from u_tracker.g_lane[0].u_lane.next_ids[13]/CLK at 184.7 to u_tracker.u_pool.held_head[138]/CLK at 266.0 ps
   CHECK FAIL macro_skew_fast 81.1 ps (at most 60), between u_tracker.g_counter[2].u_bank.u_ram.g_macro.u_macro/wclk at 184.9 and u_tracker.u_pool.held_head[138]/CLK at 266.0 ps
   FAIL utilization: 57.1% of the core (target 52 +/- 5)
   CHECK FAIL clock_network 4.90 mW (at most 4.5)
   CHECK PASS total 94.88 mW (below 95.56)

The power split::

   macros by Liberty                     20    62.89
   macros, assumed by the check                22.40
   clock buffers                       1312     4.54
   dummy loads                            0     0.00
   clock gates                          582     0.36
     clock network                     1894     4.90
   flip-flops                         11032     2.47
   hold buffers                        2332     0.03
   other logic                       220622     2.19
   total (sign-off figure)                     94.88

The clock network grows with the four-lane RTL's registers and gates
(11,032 flip-flops and 582 clock gates against 10,481 and 482). The final
utilization grows with its cells (82,306 synthesized against 73,787) in
release 1.1's outline.

Release 1.1 against the eleventh pass
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Eleventh pass
   * - RTL
     - commit 00e23cf, two lanes
     - commit d319492, four lanes
   * - cells synthesized, at the end
     - 73,787, 75,368
     - 82,306, 84,493
   * - clock buffers, clock gates
     - 1,116, 482
     - 1,312 (553 ``BUFx12``, 374 ``BUFx4``, 317 ``BUFx8``, 68
       ``BUFx16f``), 582
   * - hold cells (on scan inputs)
     - 1,971 (888)
     - 2,332 (980)
   * - register skew at SS, FF (ps)
     - 59.7, 47.0
     - 90.1, 81.3
   * - mean insertion at SS (ps)
     - 326.7
     - 336.0
   * - setup at SS, worst hold (ps)
     - +18.4, +5.8
     - +15.4, -4.2 (shift, FF)
   * - power, clock network (mW)
     - 93.62, 4.16
     - 94.88, 4.90
   * - wire length (um)
     - 741,550
     - 841,950
   * - detailed routing (s)
     - 4,711
     - 2,382
