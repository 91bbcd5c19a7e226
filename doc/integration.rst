Kurnool-TGL integration notes
=============================

Kurnool-TGL is a hard block of one flat level, ``tgl``, with one clock and one
reset. The GPU carries two of them, one per front end. The shader request
network reaches the west edge, the workgroup dispatcher reaches the east edge
over repeated wires, and the tester reaches the south edge. The block draws
its supply from the GPU's grid on M9. This page gives what you must keep when
you place the block and connect it. The ports and their behaviour are in
"Kurnool-TGL interface", the pin positions in "Kurnool-TGL pin order" and the
test access in "Kurnool-TGL test note".

Hand-off views
--------------

``make views`` writes every view into ``build/tgl/views/``. Each file begins
with the run and the commit that produced it (the GDS carries them in its
library name). Set ``VIEW_RUN`` to the run's title when you build them.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``tgl.gds``
     - layout with filler and decap cells in every row, streamed with the
       kit's layer map (the kit has no metal fill rules)
   * - ``tgl.lef``
     - abstract: outline, signal pins, supply pins on M9, obstructions
   * - ``tgl_MODE_CORNER.lib``
     - timing model of one mode (``func``, ``capture``, ``shift``, ``bist``)
       at one corner (``slow``, ``fast``)
   * - ``tgl.v``
     - scan-inserted netlist of the routed block, without fill cells
   * - ``tgl_slow.spef``, ``tgl_fast.spef``
     - extracted parasitics of the routed block
   * - ``tgl_MODE.sdc``
     - the constraints of one mode, written out flat (times in ps)

The kit has one set of extraction rules, so both SPEF files carry the same
RC. The memory macros have only typical timing views, which the constraints
derate by 10%, so every model and every slack that includes a macro is an
estimate.

Using the abstract
~~~~~~~~~~~~~~~~~~

The abstract is a ``CLASS BLOCK`` macro with its origin at the south-west
corner. Place it at R0, since the pin edges are part of the floorplan of the
front end: the enqueue and status pins face the shader request network on the
west, and the launch, credit and completion pins face the dispatcher on the
east.

.. list-table::
   :header-rows: 1

   * - Layer
     - In the abstract
   * - M1 to M7
     - obstruction over the whole outline
   * - M4
     - signal pins on the west and east edges
   * - M5
     - signal pins on the south edge, including ``clk`` and ``rst_n``
   * - M8
     - obstruction on the block's own straps, which join its grid to M9
   * - M9
     - ``VDD`` and ``VSS`` pins, the block's M9 straps over its full height

Route nothing of your own over the block on M1 to M8. Connect the GPU's grid
to the M9 pins only.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

Use the model of the mode that you time, at the corner that you time. The
``capture`` models equal the ``func`` ones, because the two modes have the
same constraints. Each model was written from the extracted layout under the
mode's constraints, with their 5% derate and the macro derate, and its supply
pins are ``pg_pin`` groups at the corner's voltage.

``clk`` carries the block's clock insertion delay as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs. Every other port has setup and hold arcs or
a clock-to-output arc against ``clk`` at the pin, and each output's delay and
transition tables give its drive against load. These ports have no arc by
design:

.. list-table::
   :header-rows: 1

   * - Port
     - Reason
   * - ``scan_en``, ``bist_mode``
     - static straps, held by case analysis (``scan_en`` has arcs in the
       ``shift`` models only, see below)
   * - ``rst_n``
     - asynchronous, setup only, bounded inside the block (see Reset)
   * - ``scan_in``
     - arcs in the ``shift`` models only, because ``scan_en`` is low in the
       other modes
   * - ``enq_data[255:244]``
     - reserved bits, not read
   * - ``stat_data[23]``
     - constant 0

``scan_out`` has clock-to-output arcs in every model, but the tester reads it
only in ``shift``, and the other modes cut its paths.

The ``shift`` models hold ``scan_en`` at 1 on the scan flip-flops only and
leave the clock gates' test enables free. OpenSTA takes a constant 1 on the
test enable of the kit's clock gate as a constant gated clock, so with the
mode's own case analysis every register behind a gate loses its clock and the
model would keep the arcs of only one scan input and one scan output. The ``shift`` models
therefore also carry arcs from ``scan_en`` and the functional inputs to the
clock-gate enables, which do not matter while ``scan_en`` is high.

Clocking
--------

The block has one clock pin, ``clk``, and one clock domain. It runs at
800 MHz in ``func``, ``capture`` and ``bist`` and at 100 MHz in ``shift``.
The block's constraints take 38 ps of setup uncertainty and 8 ps of hold
uncertainty in every mode. Your clock must reach ``clk`` with no more
uncertainty than that between the block and the registers at the other end
of each port.

The port budgets are measured from the mean arrival of the clock at the
block's registers, not from the ``clk`` pin. The block's own tree takes the
insertion delay of the ``clk`` arcs in the model, so your tree must deliver
``clk`` earlier by that delay than it clocks the dispatcher's and the shader
network's port registers. The models of the twelfth pass give 278 to
374 ps at the slow corner and 167 to 241 ps at the fast corner (the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the ``func``
models; release 1.1's gave 272 to 358 ps and 163 to 226 ps).

Reset
-----

``rst_n`` is active low and asynchronous at the pin. It passes a two-stage
synchronizer, and every flip-flop takes a synchronous reset from it. Hold
``rst_n`` low for at least 4 cycles of ``clk``. The block enters reset 2
cycles after ``rst_n`` falls, leaves it 2 cycles after ``rst_n`` rises and
then initializes its successor pool for 260 cycles. During reset and
initialization every port is idle (``enq_ready``, ``comp_ready``,
``stat_valid`` and ``launch_valid`` low). Inside the block the path from
``rst_n`` to the first synchronizer stage is bounded to one period with no
hold check, so you can drive ``rst_n`` from any reset tree without timing it
to ``clk``.

Port budgets
------------

Every port is registered at the pins except ``stat_ready``, which drives the
status output register's load enable and the reply-queue pop straight from
the pin. The budgets below are the input and output delays of the
constraints, from the mean register clock.

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 16 28

   * - Edge
     - Ports
     - Outside the block
     - Inside the block
     - Modes
   * - west
     - enqueue and status
     - 560 ps
     - 652 ps
     - ``func``, ``capture``, ``bist``
   * - east
     - launch, credit and completion
     - 812 ps
     - 400 ps
     - ``func``, ``capture``, ``bist``
   * - south
     - ``scan_in``, ``scan_out``
     - 5,000 ps
     - 4,962 ps
     - ``shift``
   * - south
     - ``bist_done``, ``bist_fail``, ``bist_fail_macro``
     - 5,000 ps
     - 4,962 ps
     - every mode

The inside figure is the period less the outside budget and the setup
uncertainty (1,250 - 812 - 38 = 400 ps on the east edge). The memory-test
results have a multicycle path of 8 cycles outside ``shift``, so they get
10,000 ps in every mode. In ``shift`` every functional pin is given half the
shift period as well. Hold is checked with a
minimum external delay of 0, so the path outside the block must take no less
time than the skew between the two clocks.

The east budget assumes that the dispatcher sits across the front end and is
reached by repeated wires with no retiming flip-flops. The 812 ps must hold
the dispatcher's clock-to-output or setup, the repeaters, the wire and the
clock skew between the dispatcher and the block. Do not add a flip-flop stage
on the completion port to make the wire fit. The skid room behind
``comp_ready`` covers only the beats that arrive in the cycle after it falls,
so a stage on ``comp_ready`` or ``comp_*`` loses completions. A stage on
``launch_*`` or ``credit_return`` keeps the protocol but adds its cycles to
the wake-up latency, which is measured at the block's pins.

Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` repeater at
the pin, and each output to drive 4 fF. Place a repeater at every pin to keep
the models valid.

Dispatcher rules
----------------

The launch port has no ready signal. The block launches only while it holds a
credit, and the dispatcher must take every launch. These rules are the
dispatcher's side of the contract.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Rule
     - Why
   * - The input buffer holds exactly 16 descriptors (``CREDITS``).
     - The credit count resets to 16 and counts buffer entries.
   * - Raise ``credit_return`` for one cycle for every entry that you free,
       and never return more credits than you have taken since reset.
     - An extra credit lets the block overrun the buffer.
   * - Return credits independently of ``comp_ready`` and of completions.
     - The block never waits for a credit on the completion port, and a
       credit held back behind a completion can stall both.
   * - Reset the dispatcher's port together with the block, from the same
       ``rst_n``.
     - The block's credit count returns to 16 at reset. Returns made before
       the synchronized reset ends are not counted.
   * - At reset, cancel every task that the block launched before it, or
       discard their completions.
     - A completion that arrives after the reset is judged against the
       slot's new state. The block cannot tell it from the new task's own,
       and would release that task's successors early (review finding S2).
   * - Send a completion only for a task that the block launched, once.
     - A completion for a slot that is not launched is dropped and counted
       in ``COMPLETION_ERRORS``. When both lanes carry one slot in one cycle,
       lane 1 is dropped.

The same holds for the shader side of the enqueue port. A kernel must not name
a slot as a predecessor after it has seen that slot's completion taken, as
"Kurnool-TGL interface", section Task life, explains.

Supply and power grid
---------------------

The block has one supply pair, ``VDD`` and ``VSS``, with no other domain. Its
M9 straps run north to south over the core height, 0.96 um wide at a 2.92 um
pitch per net, and are the only supply pins. M8 is a mesh of the same straps
running east to west. Below them the block has M7, M6 and M5 straps, denser
over the register files, and M1 and M2 rails.

The static IR-drop analysis assumes that the GPU feeds the block from a
50 um bump array over it, VDD and VSS in a checkerboard, with bump (i, j) at
x = 25 + 50 i and y = 28 + 50 j, VDD where i + j is even. Each bump lands on a
16 um square pad, which feeds every M9 strap of its net beneath it, at four
points a strap. These points are the analysis's only sources, and the
floorplan step prints them as its ``bump`` lines. The analysis also uses the
specification's macro powers and the cell activity of the bench run
``+test=workload``. If your bumps lie elsewhere or your pads are smaller, the
figure below does not hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - source points
     - 164 for VDD and 140 for VSS, from 8 VDD and 7 VSS bumps
   * - static IR drop, VDD
     - 1.69% (11.8 mV), sign-off of the twelfth pass
   * - static IR drop, VSS
     - 2.03% (14.2 mV), the same run

Known limits
------------

The fourteenth pass, the layout of the current RTL, has SIGNOFF PASS from
the sign-off command. Three of the project's own checks still fail, so it is
not signed off, and the README and
``signoff/pending`` give them. These limits stand
at hand-off and are listed, with their figures, in
"Kurnool-TGL design review".

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limit
     - What it means for you
   * - ``comp_ready`` pauses (D11, L5)
     - ``comp_ready`` is low for a cycle after a pair of completions whose
       slots share ``slot[1:0]``, and while an append's head write waits for
       the pool. The wake-up latency counts from the take, so seen from the
       first offer of a completion, a pause adds its cycles to the 10.
   * - Wake-up limit (L7, L8)
     - The 10 cycles hold while no more than n + 1 completions are taken in
       any n consecutive cycles, with the queues empty and no completion
       waiting. Two pairs in consecutive cycles can take a first successor
       to cycle 12, or to cycle 15 through the ready bitmap.
   * - Names faster than one check a cycle (L12)
     - The dependency unit checks one name a cycle at best. When every
       enqueue names a running task, ``enq_ready`` falls in about a quarter
       of the cycles (75.3% launches in the bench's loop).
   * - Launch activity can hold the enqueue port (D1)
     - While launches keep a task-table bank busy and its write buffer is
       full, ``enq_ready`` stays low. The hold ends at the latest when the
       dispatcher stops returning credits.
   * - Stale completions after a reset (S2)
     - Kept by the dispatcher rules above. The block cannot detect a stale
       completion itself.
   * - Typical-only macro views
     - Every timing figure through a macro is an estimate.
   * - Open sign-off items
     - The README gives the sign-off verdict of the closing run and every
       item still open, with its figure. On the fourteenth pass the clock
       skew reads 81.3 ps between registers at SS against the own bound of
       60 ps, the final utilization 58.9% against 52% +/- 5, and the clock
       network power 4.51 mW against 4.5 mW.
   * - Hold margin
     - The ECO stage aims at 5 ps of hold slack at the fast corner inside
       the block. On the fourteenth pass every mode keeps +3.6 ps at FF, below
       that aim.
       Time the block's
       ports flat at the top, since a top's own clock tree and wires can
       take a few picoseconds of that margin.
