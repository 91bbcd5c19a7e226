Twelfth pass
============

The twelfth pass is the layout of the same RTL as the eleventh (commit
d319492, four walker lanes) with four flow changes aimed at the eleventh
pass's misses (run record "Eleventh pass"):

- An early clock gate's delay buffer stands below the gate and drives all of
  its loads, instead of standing at the gate's clock pin, so that it switches
  only while the gate is enabled (clock network power).
- A gate branch's leaf buffers are ``BUFx8``, as on the free tree, instead of
  ``BUFx12`` (clock network power and area).
- The flow SDC repairs the data inputs' hold as if their data came 10 ps
  before the budget, and the ECO stage and the final report time them at the
  budget itself (hold in shift mode at FF).
- The ECO stage reads the SDC again after its clock swaps, so that it takes
  the port budgets from the same reference register as sign-off.

It ran in a fresh clone with an empty build folder and the thread count
pinned, from 16:48 UTC on 2026-12-28: ``make cts THREADS=4`` from commit
2651643 (the clock stages ran at commit a00ab62, whose clock library differs
only by a procedure that the clock stages do not call), ``make groute`` and
``make route`` from commit 6c63d8e, then ``make signoff THREADS=4
ROUTE_THREADS=14 VIEW_RUN="Twelfth pass"`` from commit 15cfb6d. That first
sign-off found only the pending row of the shift hold miss left without a
miss (below). With the pending rows brought up to date (commit 40e9255), the
same command ran again at 19:57 UTC, found every stage up to date by its
content stamps, and gave the figures below.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - synthesis
     - 389
     - 82,306 standard cells (11,032 flip-flops, 222 clock gates), 20 macros;
       15.9% SLVT, the same netlist as the eleventh pass
   * - floorplan
     - 26
     -
   * - place
     - 507
     - 86,898 instances, 56.0% utilization; setup -86.4 ps at SS with an
       ideal clock
   * - clock tree (``cts_tree``)
     - 557
     - 360 gate copies, 582 gates; 289 delay buffers below early gates, 5 at
       macro clock pins, 67 at early leaves; register arrivals 323.4 to
       383.5 ps at SS on placement estimates (mean 348.9 ps)
   * - repair (``cts``)
     - 328
     - 996 delay cells on scan inputs, then 1,090 hold buffers; setup
       +45.3 ps at SS, hold +9.3 ps at FF; 24,296.2 um2
   * - global route
     - 1,053
     - skew 105.0 ps at SS on the first route, 92.9 ps after two driver
       copies; 413 hold buffers; after repair setup +32.6 ps and hold
       +9.3 ps; no overflow; 24,388.5 um2 (eleventh pass 24,433.7 um2)
   * - detailed route
     - 2,539
     - the router's counts 30,597, 4,886, 3,610, 101, 1 and 0; 37.9 GB peak
   * - ECO
     - 346
     - routed setup +27.7 ps at SS, hold +1.0 ps at FF, skew 86.4 ps; 15
       clock-driver, 1 hold and 2 slew threshold-voltage swaps, then setup
       +27.7 ps, hold +5.3 ps and skew 70.5 ps, with no new cell and no new
       wire
   * - final and GDS
     - 187
     - 84,418 standard cells; the final report's hold at FF +4.7 ps

The ECO stage's first run on this layout read the inputs' hold with the
flow's 10 ps margin, found -2.1 ps after its swaps (``scan_in[8]`` to the
reset synchronizer's ``SI``) and started the whole-layout reroute, which was
stopped. Commit 15cfb6d makes the ECO stage and the final report time the
inputs at the budget, and the stage then kept the routed layout.

Sign-off
--------

The second ``make signoff`` ran the sign-off command, the views and the own
checks on this build::

   PASS  slack        72 of 72 items passed, 728 s
   PASS  clocks       20 of 20 items passed, 1088 s
   PASS  sdc          38 of 38 items passed, 1090 s
   figures: ... synth_cells=82306 ... wire_length_um=8.2509e+05 power_mw=94.23 period_ns=1.25 setup_slack_ns=0.027726 hold_slack_ns=0.005271 ...
   SIGNOFF PASS tgl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: failed: check-clock

Setup was +27.7 ps at SS in func and capture and +853 ps in shift. Hold was
+5.3 ps at FF, +12.6 ps at TT and +22.7 ps at SS in func and capture, and in
shift +5.3 ps at FF, +12.3 ps at TT and +19.2 ps at SS, with every register
behind a clock gate timed. The clocks check gave 48.0 ps of clock slew at TT
and 25.1 ps of port register skew at SS. The worst data slew was 300.4 ps at
FF against 320 ps. Static IR drop was 1.69% on VDD (11.8 mV) and 2.03% on VSS
(14.2 mV). Mutants: 30 of 30 caught, 18 of 20 in control, the same two
slot-table survivors. Coverage and the bench passed.

The own checks: the four-state check, the scan shift (16 chains, 11,032
flops), the cell check (SLVT 9.84%), the chain check (689 to 690 flops), the
final floorplan check (utilization 57.0%), the memory-test sweep on the
final netlist (21 passed), the idle-clock check and the power split (clock
network 4.28 mW, total 94.23 mW) passed. The clock check failed::

   CHECK FAIL register_skew_slow 70.5 ps (at most 60), from u_tracker.u_pool.write_head[34]/CLK at 305.2 to u_tracker.u_pool.held_head[135]/CLK at 375.7 ps
   CHECK FAIL macro_skew_slow 64.2 ps (at most 60), between u_tracker.g_counter[1].u_bank.u_ram.g_macro.u_macro/rclk at 311.6 and u_tracker.u_pool.held_head[135]/CLK at 375.7 ps
   CHECK PASS register_skew_fast 54.7 ps (at most 60)
   CHECK PASS register_insertion_slow mean 335.4 ps (at most 350) over 11032 registers

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Eleventh pass
     - Twelfth pass
   * - hold in shift at FF (sign-off)
     - -4.2 ps (five scan inputs)
     - +5.3 ps, set by a register path; no scan input among the five worst endpoints
   * - setup at SS (sign-off)
     - +15.4 ps
     - +27.7 ps
   * - clock network power in the workload at TT
     - 4.90 mW (1,312 clock buffers 4.54, 582 gates 0.36)
     - 4.28 mW (1,294 clock buffers 3.97, 582 gates 0.31)
   * - total power
     - 94.88 mW
     - 94.23 mW
   * - final utilization (floorplan check)
     - 57.1%
     - 57.0%
   * - register skew at SS (own check)
     - 90.1 ps
     - 70.5 ps
   * - register skew at FF (own check)
     - 81.3 ps
     - 54.7 ps
   * - hold cells in the final netlist
     - 2,332 (980 on scan inputs)
     - 2,499 (996 on scan inputs)
   * - clock buffers in the final netlist
     - 1,312
     - 1,294 (844 BUFx8, 356 BUFx4, 67 BUFx16f, 27 BUFx12)

Clock skew
----------

The register skew stays above the plan's 60 ps at SS. The latest registers
are again the pool's hold registers (``u_tracker.u_pool.held_head[135]`` at
375.7 ps). Their level-4 net runs from ``clkbuf_4_7__f_clk`` at x = 71 um
across the macros of pool banks 1 and 2 to the leaf buffer
``clkbuf_leaf_58_clk`` at x = 116 um, 33 ps of wire, and that leaf buffer
takes 52 ps. The global route stage copies a driver only for loads over 35 ps
of wire, so this leaf stayed on the crossing net. The earliest register is a
pool write-head register on the port registers' tree
(``u_tracker.u_pool.write_head[34]`` at 305.2 ps). The ECO stage's swaps took
the skew from 86.4 to 70.5 ps and then found no swap on either pin's four
drivers that narrowed it within the setup, hold and slew floors. The branch
trial and a trial that took the late leaf buffers back up to ``BUFx16f``
(run record "Clock skew trials at global route") raised the skew at global
route, so neither is in the flow. The miss stays in
``signoff/pending``.

Not done
--------

``signoff run --release`` was not run, since the register skew row is still
open. The scan shift and memory-test sweeps on the final netlist, the
four-state check, the idle-clock check and the views ran in the same
``make signoff``.
