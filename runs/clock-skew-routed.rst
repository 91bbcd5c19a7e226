Clock skew on the routed layout
===============================

The sixth full pass met the project's own clock skew bound of 100 ps at the
clock stage (70.8 ps between registers at SS, on placement parasitics) and
missed it on the extracted layout (108.9 ps). These probes, run on
2026-12-26 on that pass's databases (flow of commit c9ef6b9), trace where
the routed tree departs from the estimate that the clock stage balanced.
One clock-stage trial was run (below), and no fix is in the flow yet.

Method
------

A copy of ``scripts/check_clock``, cut after its timing of the tree and
extended to write every clock pin's late rising arrival and slew at SS in
func mode, ran in three sessions of its own: on the clock stage's and the
global route's databases with placement parasitics (the estimate that the
clock stage balances on), and on the ECO stage's copy of the routed
database with the extracted parasitics that the ECO stage starts from
(``eco_start.spef``). The copy lived outside the repository and is not kept.

Arrivals
--------

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Earliest register (ps)
     - Mean (ps)
     - Latest register (ps)
     - Skew (ps)
     - Macro clock pins (ps)
   * - placement estimate, clock stage
     - 418.3
     - 443.1
     - 489.1
     - 70.8
     - 428.7 to 488.6
   * - extracted, routed
     - 387.1
     - 421.2
     - 496.0
     - 108.9
     - 404.9 to 466.2

Per register, the routed arrival less the estimate has a mean of -21.9 ps
and a standard deviation of 6.7 ps, from -37.7 to +44.7 ps, and it is even
over the die (means of -11 to -36 ps in 40 um squares). So the estimate
is a little pessimistic almost everywhere, and the skew grows from a tail:
162 registers arrive later than the estimate less 5 ps, 85 of them the
compare registers of ``u_bist_pool_high`` and 68 those of
``u_bist_register_file``. The latest register,
``u_bist_pool_high.g_compare[0].captured[35]``, moves from 451.7 to
496.0 ps and the earliest, ``u_tracker.g_lane[0].u_lane.issue_slot[9]``,
from 418.7 to 387.1 ps.

Cause
-----

Its clock path (``report_checks -format full_clock_expanded``) matches the
estimate stage by stage down to the memory-test capture gate's tree, and
departs on one net, ``clknet_1_0__leaf_u_bist_pool_high.capture_clock``,
which drives 12 leaf buffers from (113.5, 100.7) um to leaves between
(64.4, 136.4) and (108.2, 67.2) um::

   estimate   fanout 12  46.0 fF  slew at the far leaf buffer  81.4 ps  wire delay 21.2 ps
   extracted  fanout 12  56.8 fF  slew at the far leaf buffer 202.2 ps  wire delay 60.6 ps

The net's half-perimeter is 123.9 um. It is routed in 204.0 um (150.8 um
on M5, 50.7 um on M4, 2.5 um on M2 and M3), with 5,174 ohm and 37.1 fF of
wire in the extraction, that is 25.4 ohm/um, where the estimate takes M5's
19.3 ohm/um over a shorter Steiner tree.

Over the 2,149 clock-tree nets, the largest slew at any load, routed
against estimated, stays near the estimate on most long nets (median ratio
0.99 over pins with more than 30 ps estimated). The nets that depart are
inner nets of gated trees, whose loads are buffers:

.. list-table::
   :header-rows: 1

   * - Net
     - Half-perimeter (um)
     - Loads
     - Estimated slew (ps)
     - Routed slew (ps)
   * - ``clknet_1_0__leaf_u_bist_pool_high.capture_clock``
     - 123.9
     - 12
     - 93.6
     - 226.6
   * - ``clknet_2_1_0_u_bist_pool_low.control_clock``
     - 129.5
     - 4
     - 50.6
     - 107.6
   * - ``clknet_4_1__leaf_u_task_table.g_bank[2].g_entry[0].entry_clock``
     -
     - 2
     - 31.9
     - 140.7
   * - ``clknet_2_2_0_u_bist_register_file.capture_clock``
     -
     - 7
     - 64.3
     - 103.9

The clock stage's split step (``split_slow_clock_nets``) bounds the slew at
register, gate and macro pins only, so a net whose loads are all buffers is
never split however slow it is; the tree builder's wire repair uses a
maximum wire length of 173 um (``RSZ-0058`` in the stage's log), longer
than any of these nets' paths.

Trial at the clock stage
------------------------

A trial step after the first split put a repeater (BUFx12) on every
clock-tree net at least 60 um long with more than 60 ps of estimated slew
at any load, buffers included: the loads beyond 60% of the farthest load's
distance from the driver moved behind a repeater halfway between the
driver and their centre, for up to three rounds. It ran on the seventh full
pass's placement (the same ``place.odb``, 4 threads), in a build folder of
its own, from 16:26 to 17:00 UTC on 2026-12-26; the stage was otherwise the
flow's. Figures are on placement parasitics at SS, from the same dump as
above:

.. list-table::
   :header-rows: 1

   * - Clock stage
     - Repeaters
     - Register skew (ps)
     - Latest register (ps)
     - Largest slew at a tree load (ps)
     - Tree loads over 80 ps
     - Worst setup after repair (ps)
     - Hold FF (ps)
   * - as in the flow (seventh pass)
     - 0
     - 71.1
     - 494.4
     - 132.6
     - 39
     - +48.4
     - +9.7
   * - with the repeater step
     - 13
     - 82.9
     - 502.9
     - 105.5 (the clock port's own net, which the step skips)
     - 11
     - +20.2 (a clock gate's enable)
     - +9.2

The step ran before the balancing steps, which did not take back the
repeaters' delay on the estimate, and the split step that follows the
balancing left the memory-test table's capture leaves at 85 ps again. Its
effect on the routed skew is not known, since it was not routed, so the
flow does not take it.

Next attempt
------------

Bound the estimated slew at every load of every clock-tree net, buffers
included, after the balancing steps as well as before them, with a
repeater part-way along a long net rather than a buffer at each group of
loads, since a buffer at the far group leaves the long wire in place.
Judge it at the clock stage by the largest estimated slew at any
clock-tree load and the estimated skew, and on the routed layout by
``make check-clock``. This needs a routed pass, and none was run with the step, since detailed
routing runs one at a time and the seventh full pass held the router.
