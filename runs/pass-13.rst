Thirteenth pass
===============

The thirteenth pass is the layout of the RTL of commit 76a68b4, which repairs
the wake-up order of review row L7 and the launch rate with predecessors of
rows L9 and L12 (take stamps, a retire register per walker lane with two slot
frees per cycle, a check queue in front of the dependency engine with an
allocation margin, and an allocator that skips a task-table bank whose write
buffer is full). The flow is that of the twelfth pass, unchanged. It ran as
one ``make signoff THREADS=4 ROUTE_THREADS=14 VIEW_RUN="Thirteenth pass"`` in
a fresh clone of commit 76a68b4 with an empty build folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - synthesis
     - 346
     - 88,176 cells (11,558 flip-flops, 223 clock gates), 20 macros, 15.6%
       SLVT
   * - floorplan, place
     - 24, 400
     -
   * - clock tree, repair
     - 337, 279
     -
   * - global route
     - 890
     - no overflow
   * - detailed route
     - 2,346
     - 0 violations after the last iteration, 39.6 GB peak
   * - ECO
     - 287
     - register skew 57.6 ps at SS after the clock swaps; setup +15.8 ps at
       SS, hold +5.3 ps at FF, no slew or capacitance miss
   * - final, GDS
     - 170, 21
     -

Sign-off
--------

::

   SIGNOFF PASS tgl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_launch_rate_pct=100 bench_wake_latency_cycles=10 synth_cells=88176
            setup_slack_ns=0.015766 hold_slack_ns=0.005328 power_mw=95.329

Own checks of the same build: scan shift, check-cells, check-clock (register
skew 57.6 ps and macro skew 49.8 ps at SS, 45.6 and 41.3 ps at FF, mean
insertion 321.9 ps), check-chains (722 to 723), the memory-test sweep on the
final netlist (21 passed), idle clocks and the power split (95.33 mW, clock
network 4.29 mW) pass. Two fail:

::

   FAIL utilization: 58.2% of the core (target 52 +/- 5)
   rtl/tgl_dependency.sv:54: error: A reference to a net or variable (`slot['sd1:'sd0]') is not allowed in a constant expression.
   XCHECK FAIL iverilog could not compile the design, see build/xcheck/compile.log

.. list-table::
   :header-rows: 1

   * - Figure
     - Twelfth pass
     - Thirteenth pass
   * - synthesized cells
     - 82,306
     - 88,176
   * - setup at SS
     - +27.7 ps
     - +15.8 ps
   * - hold at FF
     - +5.3 ps
     - +5.3 ps
   * - register skew at SS (own bound 60 ps)
     - 70.5 ps
     - 57.6 ps
   * - final utilization (own bound 52% +/- 5)
     - 57.0%
     - 58.2%
   * - power, clock network
     - 94.23 mW, 4.28 mW
     - 95.33 mW, 4.29 mW

The utilization miss follows from the cell growth inside the fixed outline.
The four-state check needs the dependency unit and the launch queue rewritten
in constructs that Icarus Verilog accepts, which changes the synthesis input
and so needs another layout. Commits after 76a68b4 change documents, run
records, ``signoff/pending`` and one testbench rule (the random bursts of run
``latency`` are bounded only by n + 1 completions in n cycles, run on seeds 1
to 4 of the Verilator bench), none of them a flow input.
