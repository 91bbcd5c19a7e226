Second full pass
================

This run took the RTL with the three changes after the freeze (review rows D2
and D7, and the memory-test result gate) through every stage from an empty
build folder, with the new outline of 266.4 x 166.5 um, the dense M8 and M9
mesh, cells spaced a site apart, the new global-route reserves, the rebuilt
clock stage, detailed routing to convergence and the ECO stage. Synthesis now
gives every flop its register's own name (review row D10). The stages ran at 8
threads and detailed routing and the ECO at 14, by make from a checkout of the
commit that each stage's inputs come from.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Instances
     - Utilization
     - WNS (ps)
     - Worst setup slack (ps)
     - Hold FF (ps)
   * - synthesis
     - 6.5 min
     - 73,308 cells
     -
     -
     -
     -
   * - placement (ideal clock)
     - 21 min
     - 79,831
     - 53.7%
     - 0.0
     - 24.4
     - 9.0
   * - clock tree, before repair
     - 20 min
     - 82,403
     - 55.3%
     - -238.8
     -
     - -64.5
   * - clock tree, after repair
     -
     - 87,183
     - 56.5%
     - 0.0
     - 45.7
     - 9.9
   * - global route
     - 11 min
     - 87,183
     - 56.5%
     - -29.7
     -
     - -24.1
   * - global route, after repair
     -
     - 87,551
     - 56.6%
     - 0.0
     - 30.1
     - 2.4

Slack is the flow's own, at SS for setup and FF for hold, with placement or
global-route parasitics. Placement met timing on the ideal clock, where the
first pass missed by 85.3 ps; the lane start of review row D7 was the worst
path there.

Clock tree
----------

The clock stage moved 217 gates to their registers' centroids, built the tree
with the macro clock pins on it, split 92 slow leaves and then 15 more, moved 71
late gates up the tree and put 113 delay buffers at early gates and 8 at early
macro clock pins::

   clock slew: 10676 sink pins, worst 166.2 ps at task_wgs\[2\]/CLK, 77 over 60 ps
   clock slew: 10676 sink pins, worst 109.8 ps at u_launch.g_queue\[2\]...u_macro/wclk, 21 over 60 ps
   clock arrival registers: 10429 pins, min 418.8 mean 471.8 max 524.2 ps
   clock arrival gates: 219 pins, min 253.8 mean 386.3 max 437.3 ps
   clock arrival macros: 28 pins, min 451.5 mean 486.8 max 530.0 ps

The slews are at SS with placement parasitics; after repair 4 sink pins stood
over 60 ps at SS. The mean register insertion fell from 523.8 ps in the first
pass to 471.8 ps. ``make check-clock`` on the clock-stage database gives a
register skew of 105.5 ps at SS and 73.1 ps at FF, and 111.2 ps from the
latest macro clock pin to the earliest register at SS, both over the project's
own bound of 100 ps. Its worst clock-tree slew is 241.3 ps at the input of a
leaf buffer below the ingest unit's main gate, a pin that the split step does
not look at.

Before repair the worst path was the ingest unit's main gate enable, whose
clock arrives at 217 ps, 250 ps before its registers (review row D5)::

   u_ingest.u_allocator.g_bank[2].read_pointer[1]/QN        599.1
   ...
   u_ingest.u_cg_main.u_cell/ENA (ICGx4)                   1568.5
   clock at the gate 1467.2 less setup                    slack -238.8

Repair resized 374 cells and inserted 4,751 hold buffers, and met setup with
45.7 ps to spare and hold with 9.9 ps.

Global route
------------

Global routing had no overflow with 45% of M2, 35% of M3 and 25% above held
back::

   Layer         Resource        Demand        Usage (%)
   M2              598087        294719           49.28%
   M3              913604        378306           41.41%
   M4              844536        298626           35.36%
   M5              939170        134210           14.29%
   M6              723087        211522           29.25%
   M7              717712          6294            0.88%
   [INFO GRT-0018] Total wirelength: 931680 um

The busiest 10 um windows of M2 stand between 0.7 and 0.8 of their tracks, in
the south band under the pool, where the first pass's windows reached 0.84:

.. image:: pictures/full-pass-2-m2-usage.png

The routed wires cost 75 ps of setup against the tree's placement estimate.
Repair inserted 43 buffers for slew, resized 167 cells and inserted 20 buffers
for setup and 305 hold buffers, and no scan input was left below the 10 ps hold
margin.

Detailed route
--------------

Detailed routing started from the repaired global route at 14 threads, with
no bound on its iterations::

   [INFO DRT-0199]   Number of violations = 28025.
   [INFO DRT-0267] cpu time = 07:36:46, elapsed time = 00:34:47, memory = 30624.28 (MB), peak = 33448.30 (MB)
   [INFO DRT-0199]   Number of violations = 4322.
   [INFO DRT-0267] cpu time = 10:46:46, elapsed time = 00:51:54, memory = 31762.35 (MB), peak = 35942.32 (MB)
   [INFO DRT-0199]   Number of violations = 3028.
   [INFO DRT-0267] cpu time = 06:25:54, elapsed time = 00:29:36, memory = 31534.77 (MB), peak = 35942.32 (MB)
   [INFO DRT-0199]   Number of violations = 101.
   [INFO DRT-0267] cpu time = 03:23:49, elapsed time = 00:17:16, memory = 31406.83 (MB), peak = 35942.32 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 28:25:28, elapsed time = 02:15:31, memory = 31023.36 (MB), peak = 35942.32 (MB)

.. list-table::
   :header-rows: 1

   * - Iteration
     - First pass
     - Second pass
   * - 0
     - 33,204 (38 min)
     - 28,025 (35 min)
   * - 1
     - 6,140 (about 40 min)
     - 4,322 (52 min)
   * - 2
     - not run
     - 3,028 (30 min)
   * - 3
     - not run
     - 101 (17 min)
   * - 4
     - not run
     - 0 (2 min)

The first iteration met 16% fewer violations than the first pass's at a
utilization of 56.6% against 50.3%, and the second left 30% fewer. The router
then converged: 3,028 after the third iteration, 101 after the fourth and none
after the fifth, 2 hours 16 minutes in all at 14 threads, with a peak of 36 GB.
The antenna check before and after found no violation. Global routing still did
not predict the first iteration's count, so the reserve and the spacing cured
only part of that, but nothing was left that the router could not mend.

The ECO stage started from this routed database. Its first start was stopped
because its extraction named the nodes of the 546 scan-enable tree nets that
share a buffer's name like the buffer's pins, so the timer dropped their
parasitics (STA-1652); the renaming now runs before the ECO stage extracts.
The second start still reports STA-1652 on about 1,000 nodes of the
``stat_data``, ``launch_desc`` and ``launch_task`` port nets, whose bus names
the SPEF reader does not match, so the ECO stage times those nets without
their wires. On its own extraction of the routed layout the stage started
from setup met at SS with 21.0 ps to spare and hold 1.2 ps short at FF::

   eco_start setup slow WNS 0.0 ps TNS 0.0 ps
   eco_start worst setup slack slow 21.0 ps
   eco_start worst hold slack fast -1.2 ps slow -2.5 ps
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0032] Inserted 33 hold buffers.
   eco: 45 nets to reroute

That ECO run did not finish. An accidental second sign-off run on the same
machine took the memory, and the kernel ended the ECO process at 42.6 GB in
its first routing iteration, 30% through, which by then reported::

   Completing 30% with 1309239 violations.

The reroute was visiting every routing window for 45 touched nets, and it met
over a million markers on a layout that the router had left clean.

Sign-off of the routed layout without its ECO
---------------------------------------------

To learn what sign-off makes of the routed layout, the final stage and the GDS
were run on the route stage's database with the ECO stage left out (``make -o
eco gds``), and the sign-off command was run on them in full with its own
output folder, without ``--record``. The RTL of this pass fails the new
latency case of review row D11, so bench, coverage, mutants and gate
simulation fail on it as expected. Of the rest:

* Setup met in every mode at SS and FF. Hold missed by 2.5 ps at SS
  (``request_opcode[1]`` to ``u_status.packet_opcode[1]``) and 1.2 ps at FF (a
  task-table macro's write data), on 2 and 7 endpoints.
* Two buffer inputs reached 322.2 ps at SS against the 320 ps slew limit, at
  the end of an 87 um net from an OR3x1 (``place7215/A``, ``place7216/A``).
* The clocks check passed: every clock pin is within 60 ps at TT. The project's
  own measurement on the same layout gives 40.9 ps at worst over 10,660 clock
  pins (review row D9).
* The routing check found 28,276 M2 minimum-area markers and 9,775 corner
  spacing markers, and noted that no wire has a patch. The DRC found 21,218
  V1.M2.EN.2, 1,875 M3.S.6 and 357 M2.S.6 markers and 14 more in three rules,
  and LVS found 6 wire ends of the database missing from the GDS.
* 762 nets had no parasitics: the 546 scan-enable tree nets that share a
  buffer's name, and 216 output port nets. The netlist checks stopped because
  Yosys would not read a netlist in which a cell and a wire share a name.

The final stage extracted parasitics before it wrote the database and the DEF,
and extraction drops the 153,290 patches that the router adds to settle
minimum area and line ends. The same drop explains the ECO's million markers,
since that stage also extracted before rerouting. The final stage now writes
first and extracts afterwards, and the ECO stage writes the renamed layout
before its extraction and repairs in a session of its own on that copy. With
the scan-enable nets renamed and the fixed final stage, a second sign-off run
of the same routed layout gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Without patches
     - With patches and renamed nets
   * - routing
     - 28,276 Min_Area/M2 and 9,775 corner spacing markers
     - pass
   * - drc
     - 23,464 markers in six rules outside the stock classes
     - pass
   * - lvs
     - 6 wire ends missing from the GDS
     - pass
   * - structure, crossings, equiv
     - stopped on the netlist
     - pass
   * - gatesim (final netlist)
     - stopped on the netlist
     - pass except the D11 latency case
   * - parasitics
     - 762 nets without parasitics
     - 216 output port nets without parasitics
   * - power, ir
     - stopped on the netlist
     - stopped on the output port nets

A pass in the right-hand column means every item passed apart from the first
pass's row in ``signoff/pending``, which the command then asks to remove. The
DRC ran on 92 of the die's 459 windows and left 92,254 markers in 19 rules that
stock blocks also break unjudged. The rtl check of the second run, after 2 hours 20 minutes, found 4 of 10,603
registers whose next state differs from the RTL, all of them bits 16 and 17
of ``operation`` in three counter banks, which it lists as unmatched (no
partner by name), where the first pass had 705. Those 4 have not been traced.

A third sign-off run of the same routed layout, with the output port nets
renamed as the ECO stage now does (``--only power,ir,parasitics,rtl``), gave
every net its parasitics and passed power and IR: a worst static drop of 10.9
mV (1.56%) on VDD and 14.4 mV (2.06%) on VSS against 3%::

   Worstcase IR drop: 1.09e-02 V
   Percentage drop  : 1.56 %
   Worstcase IR drop: 1.44e-02 V
   Percentage drop  : 2.06 %

The 216 output nets carry the name of their port (``launch_desc[63]``), and
the port register beside them is stored as ``launch_desc\[63\]``. The SPEF
reader takes a node of the net (``stat_data[2]:8``) for a pin of that register
and drops the net's wires. The ECO stage now renames these nets too. A study of the six missing wire ends also found that KLayout's DEF reader
joins a path whose last segment is shorter than its extension, and loses that
extension. On this layout the router's patches cover every such strip, so the
LVS check passes, but a layout where no patch covers one would lose it.

A trial of the rewritten ECO stage on this routed layout found the same 2
slew violations and the hold misses, repaired them (13 buffers for slew, 33
hold buffers, 45 nets to reroute) and started rerouting. It was ended by the
kernel for memory at 10% of its first iteration, with no marker so far, while
the third pass ran beside it, so whether the reroute now stays clean was not
seen.

Checks of the pass
------------------

``scripts/check_floorplan`` on the placement passes all 15 items (53.2% of
the core, 16 chains of 651 to 652 flops). ``make check-clock`` on the clock
stage's database fails the project's own skew bound as given above. The bench
passes 15 of 15 and coverage is 100% of lines and branches on this RTL, and
the mutant check catches 30 of 30 over all modules and 18 of 20 in control
logic (the two slot-table survivors of review row D12). A sign-off IR run on
the global-route database stopped with "extraction found no routed net", so
the new grid has no sign-off IR figure yet; the figures of the power grid
study stand in for it.
