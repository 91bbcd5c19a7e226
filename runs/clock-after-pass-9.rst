Clock trials after the ninth pass
=================================

The ninth pass (run record "Ninth pass, one make signoff") missed two of
release 1.1's targets: 75.0 and 74.8 ps of register and macro-to-register
skew at SS against 60 ps, and 5.11 mW in the clock network against 4.5 mW.
These trials, run on 2026-12-27 with four threads on the ninth pass's own
databases, judged a fix for each at the stage that can see it: the skew at
global route, the power at the clock stage. Where a trial changed a script,
the copy lived outside the repository and is not kept; the committed stages
were then rerun as written.

Skew: detoured clock nets, judged at global route
-------------------------------------------------

The ninth pass's routed skew came from two clock nets whose routes ran long
(run record "Ninth pass, one make signoff", "Why the routed skew grew").
The global route stage alone, on the eighth and on the ninth pass's clock
stage databases, with the skew read on the global route's parasitics as the
ECO stage reads it::

   eighth pass  GSKEW 66.7 ps   clkbuf_leaf_58_clk_regs/A 23.8 ps of wire, clkbuf_leaf_60_clk_regs/A 25.3, clkbuf_leaf_44_clk/A 18.7
   ninth pass   GSKEW 85.5 ps   clkbuf_leaf_58_clk_regs/A 55.6 ps of wire, clkbuf_leaf_60_clk_regs/A 56.9, clkbuf_leaf_44_clk/A 42.8

So the detour and the skew that it causes show on the global route already,
and a fix can be judged there. On the ninth pass's extracted layout the same
wires read 55.4, 56.6 and 44.2 ps, and the largest clock wire of the eighth
pass's extracted layout was 25.9 ps.

The fix: after global routing, each buffer-driven clock net whose wire
reaches a load more than 35 ps after the driver gives those loads a copy of
the driver at their centre, fed from the driver's own input net, and the
changed nets are routed again incrementally
(``split_detoured_clock_nets`` in ``flow/lib/clock.tcl``). On the ninth
pass's clock stage database::

   clock: 2 loads of clknet_4_7__leaf_clk reached over 35.0 ps of wire, moved to clock_detour_0
   clock: 7 loads of clknet_4_11__leaf_clk_regs reached over 35.0 ps of wire, moved to clock_detour_1
   GSKEW 64.0 ps   clkbuf_leaf_58_clk_regs/A 5.4 ps of wire, clkbuf_leaf_60_clk_regs/A 6.0, clkbuf_leaf_44_clk/A 1.5

The skew on the global route fell from 85.5 to 64.0 ps, below the eighth
pass's 66.7 ps, whose routed skew before the ECO stage was 62.1 ps and after
the ECO trial's swaps 54.1 ps. Setup before the stage's repair rose from
-67.5 to -49.7 ps and hold at FF from -32.0 to -10.7 ps.

The step was then written into the global route stage, after the first
global route and before the stage's repair, and the whole stage run on the
ninth pass's clock stage database. It gave the same two copies and 64.0 ps,
and then the stage's ``repair_design`` stopped::

   route: clock skew 85.5 ps at SS on the global route
   route: 2 clock drivers copied for detoured loads, clock skew 64.0 ps at SS
   [ERROR EST-0104] inconsistent parasitics state

It stopped the same way with and without a rebuild of the timing graph
(``sta::network_changed_non_sdc``) after the incremental route, and after a
whole second route in the same session. The clock stage had met the same
kind of fault (its repair runs in a session of its own for that reason), so
the global route stage now saves its database once the copies stand and
routes again and repairs in a session of its own
(``flow/tgl/global_route_repair.tcl``). That stage, as committed, on the
ninth pass's clock stage database and on the clock stage database with
``BUFx8`` leaves (below)::

   ninth pass's tree
   route: clock skew 85.5 ps at SS on the global route
   route: 2 clock drivers copied for detoured loads
   route: clock skew 68.6 ps at SS after the copies
   global_route_repaired worst setup slack slow 20.2 ps
   global_route_repaired worst hold slack fast 10.0 ps slow 23.0 ps

   tree with BUFx8 leaves
   route: clock skew 78.0 ps at SS on the global route
   route: 1 clock drivers copied for detoured loads
   route: clock skew 63.1 ps at SS after the copies
   global_route_repaired worst setup slack slow 31.0 ps
   global_route_repaired worst hold slack fast 9.8 ps slow 26.7 ps

Both ended without overflow. The second route is a whole one, so it moves
other wires too: on the ninth pass's tree it read 68.6 ps where the
incremental route had read 64.0 ps. Setup after the stage's repair rose
from the ninth pass's -4.1 ps to +20.2 ps, and +31.0 ps with the smaller
leaves; the stage's hold cells came to 2,170 and 1,971 in all (ninth pass
2,281). Neither database was routed in detail.

Clock network power: smaller leaf buffers, judged at the clock stage
--------------------------------------------------------------------

The ninth pass's power instance table, summed by the kind of clock cell::

   free tree leaves   BUFx16f  255  internal 1.650  switching 0.889  total 2.541 mW
   free tree above    BUFx16f   63  internal 0.383  switching 0.592  total 0.975 mW
   gate delay         BUFx4    161                                 total 0.396 mW
   gated leaves       BUFx12   504                                 total 0.365 mW
   macro pins         BUFx8     28                                 total 0.363 mW
   gates              ICGx4    482                                 total 0.265 mW
   other                        60                                 total 0.207 mW

Half of the clock network's power is the builder's 255 leaf buffers, every
one a ``BUFx16f``. The gated leaves are ``BUFx12`` and sit behind gates that
are mostly off in the workload, so their low figure says nothing about size.
By the TT Liberty, a transition costs a ``BUFx16f`` about 1.97 (internal
energy at the middle of its tables, in the library's units), a ``BUFx12``
1.43, a ``BUFx10`` 1.22 and a ``BUFx8`` 0.95, and their inputs load the net
above by 2.44, 1.25, 1.26 and 0.88 fF.

Three trials took the builder's leaf buffers (a ``BUFx16f`` whose net feeds
no buffer) down to one size right after the builder, and ran every later
step of the clock stage as before. Power is OpenSTA's at SS with its
default activity, so it only compares trials; arrivals are on placement
parasitics at the end of the stage, before the chain reorder.

.. list-table::
   :header-rows: 1

   * - Leaves
     - Clock power at SS (mW)
     - Registers, earliest / mean / latest (ps)
     - Worst sink slew (ps)
     - Splits, gate delays, leaf delays
   * - ``BUFx16f`` (ninth pass)
     - 5.46
     - 317.2 / 341.2 / 368.7
     - 54.5
     - 34, 161, 24
   * - ``BUFx12``
     - 5.01
     - 318.4 / 343.2 / 369.1
     - 54.6
     - 28, 184, 29
   * - ``BUFx10``
     - 4.83
     - 317.1 / 341.8 / 367.3
     - 54.6
     - 28, 189, 31
   * - ``BUFx8``
     - 4.64
     - 320.1 / 345.5 / 371.2
     - 54.7
     - 28, 198, 37

The power column is read right after the resize, before the later steps
add their buffers. Every size kept the tree's spread (50 to 52 ps) and the
slew within 55 ps after the split. Scaled by the Liberty's energies to the
ninth pass's instance table, ``BUFx8`` leaves would take about 0.9 mW of
internal power and 0.15 mW of switching power on the net above out of the
clock network, less about 0.12 mW for the 50 more ``BUFx4`` delay buffers
that the slower leaves call for (2.5 uW each in the workload), so about
4.2 mW; ``BUFx10`` about 0.65 mW net (about 4.45 mW). That is an estimate; only the sign-off power check on a final
layout gives the figure. ``BUFx8`` is the size with the most room under
4.5 mW.

The clock stage with the resize written into it (``flow/tgl/clock.tcl``,
then ``flow/tgl/clock_repair.tcl``) on the ninth pass's placement gave the
same arrivals as the ``BUFx8`` trial at every step, and::

   clock: 255 leaf buffers taken to BUFx8
   clock: 28 buffers split slow clock nets
   clock: 198 delay buffers at clock gates
   clock: 37 delay buffers at early leaves
   clock: 1272 endpoints below 0 ps of hold before repair
   clock: 888 delay cells on scan inputs
   cts worst setup slack slow 23.1 ps
   cts worst hold slack fast 9.7 ps slow 25.0 ps

with 1,115 clock buffers (532 ``BUFx12``, 283 ``BUFx8``, 235 ``BUFx4``,
65 ``BUFx16f``) and 1,838 hold cells (950 from hold repair and 888 on scan
inputs), against the ninth pass's 1,290 endpoints, +18.2 ps, 1,071 clock
buffers and 2,075 hold cells at this stage.

On the global route this tree read 78.0 ps of skew before the copies and
63.1 ps after them, against 85.5 and 68.6 ps for the ninth pass's tree
(above), so the smaller leaves did not widen the skew there. The clock stage
of the flow takes them from the commit of this record on.

Not checked
-----------

Both changes are in the flow from the commit of this record on, and
neither has been routed in detail or signed off. The skew figures are on the
global route's parasitics, which read the ninth pass's detour as the
extraction did (55.6 against 55.4 ps of wire on one leaf), and the power
figures are estimates.
