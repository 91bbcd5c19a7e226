Sixth full pass
===============

This run takes the RTL of commit 00e23cf with the clock stage's fix for
review row D6 (commit a86927d) from an empty build folder. It was started by
``make groute THREADS=4`` while the fifth pass was in detailed routing, at 4
threads to leave the cores to that router, and stops before detailed routing,
which cannot run beside another. The next command in the same folder is
``make signoff THREADS=4 ROUTE_THREADS=14``, which finds the stages up to
global routing up to date and goes on from detailed routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (4 threads, beside the fifth pass's router)
     - Instances
     - Utilization
     - Worst setup slack SS (ps)
     - Hold FF (ps)
   * - synthesis
     - 8.0 min
     - 73,787 cells
     -
     -
     -
   * - placement (ideal clock)
     - 37.7 min
     - 79,534
     - 53.7%
     - -3.2
     - 9.8
   * - clock tree, after repair
     - 37.5 min
     - 86,103
     - 56.3%
     - 15.6
     - 8.4

Synthesis and placement give the fifth pass's figures exactly, since their
inputs are the same, and the clock stage gives those of the trial in the run
record "Clock skew at the macro clock pins". ``scripts/check_clock`` on the
clock stage's database, with placement parasitics, passes at both corners::

   CHECK PASS register_skew_slow 70.8 ps (at most 100)
   CHECK PASS macro_skew_slow 70.3 ps (at most 100)
   CHECK PASS register_skew_fast 53.2 ps (at most 100)
   CHECK PASS macro_skew_fast 45.1 ps (at most 100)

Global routing ran first from commit a86927d, ending with no overflow on
any layer (M2 49.9%, M3 41.7%) and, after its repair, +14.2 ps of setup at SS
and +10.0 ps of hold at FF (-56.9 ps and -59.0 ps before it). The fifth
pass's ECO stage then found its one slew miss on a 64-load net, so the
global-route stage was given the upsizing of high-fanout buffers (commit
01dfe17), and ``make groute THREADS=4`` ran the stage again in the same
folder. It upsized 121 buffers and then stopped in the slew repair, because
the wires had not been estimated again after the swaps::

   route: 121 buffers of high-fanout nets upsized
   [ERROR EST-0104] inconsistent parasitics state

Estimating them again (commit 165fd33) met the same error, and so did an
incremental route opened before the swaps and closed after legalizing them
(commit d0522ff), although the legalization itself moved no cell by more than
0.5 um. The ``replace_cell`` command that the ECO stage uses for its swaps
bypasses the global-route estimator's bookkeeping, and the stage has no
working form of the upsizing yet. The global-route stage was therefore set
back to its form of commit a86927d, whose database for this pass was the
first one above. The next session reruns or reuses it and goes on from
detailed routing.
