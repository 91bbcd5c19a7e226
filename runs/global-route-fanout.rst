Fanout limit at global routing
==============================

The fourth full pass left 15 pins over sign-off's slew limit on its routed
layout, 14 of them on one net, and the ECO stage had to reroute for them
(run record "Fourth full pass"). This record traces why global routing did not
see that net, and the fanout limit tried for it on the fifth pass, which was
taken back.

Cause
-----

A probe compared each net's worst load slew at SS on the fourth pass's
extracted routed layout with the estimate from a global route of its
repaired database (368 nets of 12 or more pins whose routed slew is at least
180 ps). The routed slew is 1.07 times the estimate at the median, 1.26 at
the 90th percentile and up to 1.92. The nets of many loads packed in a small
box are among the worst estimates::

   net      loads  driver         box (um)  wire (um)  vias  slew est.  routed
   net8560     76  BUFx12f (SLVT)   21 x 5         63   259     207.5   294.1
   net8265     81  BUFx8            17 x 11       104   289     160.8   221.0
   net8623     96  BUFx10           18 x 18        93   311     255.1   286.7

Each load adds a via stack, and most of the wire is on M2 and M3. The
global-route repair targets 260 ps, and net8560's estimate of 207.5 ps sat
well inside it. Of the 199 signal nets with more than 40 loads, 37 were
routed over 200 ps.

Trial
-----

The fifth pass set ``set_max_fanout 48`` before the global-route repair
(commit 888d35c). The repair found 58 slew and 122 fanout violations and
inserted 1,479 buffers in 173 nets. The worst setup slack went from -44.7 ps
before the repair to -503.4 ps, at 3,030 endpoints, led by the launch
bitmap's clock-gate enables::

   [INFO RSZ-0035] Found 122 fanout violations.
   [INFO RSZ-0038] Inserted 1479 buffers in 173 nets.
   0* | ... | -503.417 | -30592.1 | -609797.4 | 3030 | u_launch.u_bitmap.g_word\[53\].u_cg_word.u_cell/ENA

.. list-table::
   :header-rows: 1

   * - Global route, fifth pass (CTS of commit fbb1bfb)
     - Worst setup at SS (ps)
     - Buffers inserted by the slew and fanout repair
   * - before the repair
     - -44.7
     -
   * - after the repair, with the fanout limit
     - -503.4
     - 1,479

The stage was stopped in its timing repair, and the limit was taken back
(commit 295a2c1). The fifth pass restarted at global routing without it. A
fanout limit buffers every high-fanout net, including the bitmap's enable
nets, whose clock gates already lose the gate branch's depth, so it is the
wrong tool for a handful of nets. The ECO stage stays the place where a
routed slew miss is mended.

Not run
-------

The timing repair after the limit was not run to its end, so it is not known
how much of the loss it would have won back. The per-layer resistance of the
estimate was not compared with the extraction.
