Sixth full pass
===============

This run takes the RTL of commit 00e23cf with the clock stage's fix for
review row D6 (commit a86927d) from an empty build folder. It was started by
``make groute THREADS=4`` while the fifth pass was in detailed routing, at 4
threads to leave the cores to that router. After the global-route trials
below, the folder's results up to the clock stage went on in a second build
folder at commit c9ef6b9, with ``make signoff THREADS=4 ROUTE_THREADS=14``.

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
back to its form of commit a86927d.

Global routing with a tighter slew target
-----------------------------------------

The failed reruns had removed the stage's stamp, so ``make signoff`` ran
global routing again in the same folder at commit 369f01e, whose stage is
that of a86927d, and got its figures again exactly. Beside it, the folder's
results up to the clock stage were copied with their stamps into a second
build folder, and global routing ran there at commit c9ef6b9, which repairs
slews to 220 ps instead of 260 ps. The routed slews of high-fanout nets had
come out up to 1.42 times the global-route estimate (run record "Fanout limit
at global routing"), and 320 / 1.42 is 225 ps. The runs took 27 and 32
minutes at 4 threads, beside each other, with a peak of 4.2 GB::

   260 ps: [INFO RSZ-0034] Found 54 slew violations.
           [INFO RSZ-0038] Inserted 83 buffers in 54 nets.
   220 ps: [INFO RSZ-0034] Found 162 slew violations.
           [INFO RSZ-0038] Inserted 268 buffers in 162 nets.

.. list-table::
   :header-rows: 1

   * - Global route after repair
     - Instances
     - Area (um2)
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
   * - slew target 260 ps (369f01e)
     - 86,557
     - 23,953.1
     - +14.2
     - +10.0
     - 0
   * - slew target 220 ps (c9ef6b9)
     - 86,754
     - 23,979.5
     - +14.2
     - +10.0
     - 0

The tighter target costs 197 instances and 26 um2 and no slack, so the pass
goes on from the second folder. Its detailed routing, which had started
seven minutes earlier in the first folder, was stopped there by its process
id, and ``make signoff THREADS=4 ROUTE_THREADS=14`` started in the second
folder at 11:23 UTC. Whether the routed layout then meets the slew limit
without the ECO stage's reroute is shown below.
