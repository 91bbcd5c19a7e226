Kurnool-TGL specification
=========================

Kurnool-TGL is the device-side task launcher of a data-center GPU front end.
Kernels on the shader cores enqueue child tasks, and each task waits on up to
eight events, every one of them another task's completion. The block holds
1,024 task slots, tracks each task's predecessors and sends the task to the
workgroup dispatcher once its last predecessor has completed. The GPU carries
two of them, one per front end.

You build it flat as one level, ``tgl``, in ASAP7 at 800 MHz (SS corner,
0.63 V, 100 C), with about 50,000 standard cells and 20 SRAM macros as placed.
What is seen at the ports and in the registers is given in the document
"Kurnool-TGL interface", and this specification does not repeat it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Modules
     - Function
   * - ingest
     - ``tgl_ingest``, ``tgl_allocator``
     - Registers the enqueue port, decodes packets, allocates a slot from the
       free bitmap and writes the descriptor into the task table. Predecessors
       go to the dependency unit and register accesses to the status unit.
   * - status
     - ``tgl_status``, ``tgl_reply_queue``
     - Holds the registers and the reply queue that drives the status port.
   * - slot table
     - ``tgl_slot_table``
     - Holds the 2-bit state of every slot in flip-flops.
   * - dependency
     - ``tgl_dependency``
     - Writes the new task's counter, appends the task to each pending
       predecessor's successor list and removes the enqueue guard.
   * - pool
     - ``tgl_pool``, ``tgl_pool_bank``, ``tgl_free_list``
     - Contains the eight successor-pool macros with their controllers, the
       free list of overflow entries and the initialization sequence.
   * - completion intake
     - ``tgl_completion``
     - Takes up to two completions a cycle, checks them against the slot
       table and hands them to the walker lanes.
   * - walker lanes
     - ``tgl_walker``, ``tgl_crossbar``
     - ``LANES`` lanes, each following one completed task's list and issuing
       one decrement a cycle through the crossbar to the counter banks.
   * - counter banks
     - ``tgl_counter_bank``
     - Four read-modify-write pipelines, one per 64x64 macro, with the
       same-address bypass and the zero test.
   * - launch queues
     - ``tgl_launch_queue``, ``tgl_ready_bitmap``, ``tgl_refill``
     - Four priority queues, each a 32x46 macro with two head registers and
       a bypass for an empty queue, and the ready bitmap with its refill
       scanner.
   * - launch arbiter
     - ``tgl_arbiter``, ``tgl_credit``
     - Picks a queue head by age and priority, checks the credit count,
       reads the descriptor and drives the launch port.
   * - task table
     - ``tgl_task_table``
     - Contains the four descriptor macros, a write buffer per bank and the
       read path to the launch registers.
   * - memory test
     - ``tgl_bist``, ``tgl_bist_result``
     - Four March C- controllers, each placed with its macro group, and the
       result logic for the south pins.

SRAMs, clock gates and synchronizers are used only through the wrappers
``tgl_sram_sp``, ``tgl_sram_2p``, ``tgl_clock_gate`` and ``tgl_sync``. The
macro wrapper holds the one test select that is allowed on each macro input.

``LANES`` is set between 2 and 4 in the package. It is planned at 4 and is
fixed once a trial placement with hold repair gives the placed cell count, to
come nearest 50,000 placed cells.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - Function
     - Macro
     - Count
     - Organization
   * - task table
     - ``fakeram_256x128``
     - 4
     - bank = slot[1:0], row = slot[9:2]
   * - successor pool
     - ``fakeram_256x64``
     - 8
     - four banks of a head macro and an overflow macro. The head macro holds
       the entry of slot s (bank s[1:0], row s[9:2]). The overflow macro
       holds overflow entry o (bank o[1:0], row o[9:2]).
   * - counter banks
     - ``fakeregfile_64x64``
     - 4
     - bank = slot[1:0], word = slot[9:4], 16-bit field = slot[3:2]
   * - launch queues
     - ``fakeregfile_32x46``
     - 4
     - one queue per priority, 32 entries

The kit's fakeram models OR their writes, and its fakeregfile models have the
wrong ports. The testbench therefore uses the project's own behavioural models
of all four macro types, which can also plant one bad bit for the memory test.

Counter word
~~~~~~~~~~~~

A counter word holds everything that a launch-queue entry needs, so the zero
test can write the queue entry without a further read.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - waiter count
   * - 5:4
     - priority
   * - 15:6
     - workgroup count

A queue entry holds the slot (10 bits), the workgroup count (10 bits) and an
age stamp (26 bits), which is a free-running cycle count taken when the task
enters its queue.

Pool entry
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - four successor slots, successor *i* in bits 10i+9:10i
   * - 42:40
     - number of valid successors, 0 to 4
   * - 43
     - link valid
   * - 53:44
     - link, the index of the next overflow entry
   * - 63:54
     - unused, written as 0

Every task's list starts at its own head entry, so no head pointer is stored.
A new successor goes into the head while the head has room. When the head is
full, its four successors and its link move to a newly allocated overflow
entry, and the head keeps the new successor with a link to that entry. Only
the head can be partly filled, so a lane reads four successors from every
overflow entry.

Dependency tracking
-------------------

A slot is free, waiting, launched or completing, and changes state as given
in "Kurnool-TGL interface", section Task life. The slot table is read by the
dependency unit and the completion intake.

Enqueue and the guard
~~~~~~~~~~~~~~~~~~~~~

An enqueue is taken in every cycle in which the port is ready, and it is
answered ``NO_SLOT`` when no slot is free or ``NO_POOL`` when fewer than
``npred`` overflow entries can be reserved. ``NO_SLOT`` is given when both are
short. Neither case holds the port, because a kernel that blocks on an
enqueue can hold a shader core that the dispatcher needs, and a launch path
that backs up into the enqueue port could then deadlock the GPU. Enqueue
acceptance therefore depends on free slots and free pool entries alone, never
on launch progress.

The allocator searches the free bitmap ahead of demand in bank-interleaved
order, so consecutive descriptors go to different task-table banks. An
enqueue without predecessors can be taken every cycle.

At allocation the dependency unit writes the counter with 1 + ``npred``. The
extra 1 is the enqueue guard, which keeps the count above zero until every
predecessor has been checked.

Each predecessor is checked at the moment its append is granted by the pool
controller of the predecessor's head. A predecessor that is waiting or
launched gets the append, and its walk will later decrement the new task. A
predecessor that is free or completing, or that is the new task's own slot,
counts as satisfied. The dependency unit collects the satisfied ones, adds the
guard and removes them all in one subtract. It does so only when every append
is written and the task table reports that the descriptor is in the macro
itself, not merely in its write buffer. A count therefore reaches zero exactly
once, after every decrement that it waits for, and the launch reads the new
descriptor. A task without predecessors becomes ready when its descriptor is
in the macro.

One outstanding enqueue
~~~~~~~~~~~~~~~~~~~~~~~

At most one enqueue has appends outstanding. The ingest unit holds the next
enqueue with predecessors until every append of the previous one has been
granted, and the allocator gives no enqueue a slot that the outstanding one
names. This wait depends on the pool controllers alone. When an append finds a
predecessor's slot held by a new task, that task was allocated before the
enqueue that names it and had finished its own checks by then. It cannot wait
on the naming task, so a stale name costs a spurious wait and never forms a
cycle.

Pool entries are reserved when the enqueue is taken, and the pool controllers
keep their read-modify-writes in order. Both rules are given in section
Decisions from the protocol models.

Completion and walk
~~~~~~~~~~~~~~~~~~~

The completion intake checks each completion against the slot table, moves an
accepted slot to completing and assigns it to a free lane. A lane reads the
head entry and then each overflow entry in link order. It asks for the next
entry as soon as the current one arrives, so the four successors of an entry
cover the read latency and the lane decrements once a cycle.

Each counter bank is a read-modify-write pipeline. The counter loop runs in
one cycle from the macro's read data to its write inputs and contains the
field select, the bypass from the two writes that a read can overlap, the
decrement or subtract, the zero test and the test select. Its ready output
always drains, into a queue or into the ready bitmap, so the loop never stalls
between read and write.

At the end of a walk the lane clears the head entry, returns the chain of
overflow entries to the free list with one write to its last entry, and only
then frees the slot.

Ready bitmap and refill
~~~~~~~~~~~~~~~~~~~~~~~

A counter bank never waits on a launch queue. A queue takes one newly ready
task per cycle, into its macro or a head register. An empty queue takes up to
two in one cycle, into its two head registers. A ready task that its queue
cannot take in that cycle sets its bit in the 1,024-bit ready bitmap.

The refill scanner visits the set bits in round-robin order. For each one it
reads the task's counter word in a free cycle of the bank's read port to get
the priority and the workgroup count. If the queue has room, the task is
written with a new age stamp and its bit is cleared. If the queue is full, the
bit stays set and the scanner moves on to the next set bit, so a full
low-priority queue never holds back a high-priority task. A refill wins its
queue's write port over a newly ready task in the same cycle, and the new task
sets its bit instead.

A task that enters its queue from the bitmap is ordered by the cycle in which
it entered, which its new age stamp records. Tasks that became ready later but
entered the queue earlier can therefore leave before it.

The arbiter picks among the queue heads as given in "Kurnool-TGL interface",
section Launch order, and launches only while it holds a credit. Task-table
reads win over writes, and a write waits in its bank's buffer.

Pipelines and wake-up latency
-----------------------------

Cycle 0 is the cycle in which ``comp_valid`` and ``comp_ready`` are high at the
pins. The first successor in walk order that the completion makes ready
raises ``launch_valid`` in cycle 9.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - completion registered at the pins
   * - 1
     - slot-state check and lane assignment
   * - 2
     - pool arbitration, head address into the macro
   * - 3
     - head entry out, first successor into the crossbar register
   * - 4
     - bank arbitration, counter read address into the macro
   * - 5
     - counter word out, bypass, decrement, zero test, write back, ready entry
       registered
   * - 6
     - empty-queue bypass into the arbiter's candidate register
   * - 7
     - arbitration and credit check, task-table read address into the macro
   * - 8
     - descriptor out, bank select, launch registers
   * - 9
     - ``launch_valid`` at the pin

The specification's limit is 10 cycles. It applies to the first successor in
walk order, and further successors of the same completion follow at one per
cycle. When two completions are taken in one cycle, the first successor of
each is launched by cycle 10. If both are of one priority, their empty queue
takes both in one cycle. If the two heads lie in one pool bank, or the two
first successors in one counter bank, the second is one cycle behind, which
still launches in cycle 10.

To keep that margin while other walks are in progress, a walk's head read wins
pool arbitration and a walk's first decrement wins bank arbitration. The limit
assumes every queue empty, a credit held, ``launch_enable`` set, a free lane
and no append to the completed task's head between its read and its last
write. Such an append delays the lane's head read by the interlock.

The block sustains one launch per cycle, and one decrement per lane per cycle
when successors spread over the counter banks.

Reset and initialization
------------------------

There is one clock domain, so a reset of the block is a reset of the whole
domain. ``rst_n`` is asynchronous at the pin and passes the two-stage
synchronizer ``tgl_sync``. The internal reset follows the pin by two cycles on
both edges and is synchronous at every flip-flop, because no ASAP7 scan flop
has an asynchronous reset. A clock gate is enabled while reset is active, so
the reset reaches the registers behind it.

Hold ``rst_n`` low for at least 4 cycles of ``clk``. The synchronizer may miss
the first low sample, so the internal reset lasts at least 3 cycles and every
register sees at least two reset edges. One edge is enough to clear every
pipeline, because every flip-flop is reset synchronously.

Reset clears every flip-flop. Every slot returns to free, the credit count to
16 (``CREDITS``), and the queues, the ready bitmap, the reply queue and the
registers to their reset values. The macros are not cleared by reset. After
reset the pool controllers clear the 1,024 head entries and link the 1,024
overflow entries into the free list, one row of every pool macro per cycle.
This takes 256 cycles and a few of pipeline, 260 cycles in all
(``INIT_CYCLES``). The task table, the counter words and the queue macros need
no clearing, because every word is written before it is read. No port takes a
transfer during reset or initialization. The run ``+test=reset`` applies a
reset of the minimum length in mid-traffic and from a random start state, and
accesses the ports in the first cycle after reset and after initialization.

A packet or completion that was taken before the reset, and whose reply or
launch had not left, is lost. The dispatcher's port must be reset with the
block. The dispatcher cancels every task that it received before the reset,
or discards their completions, and returns credits only from the first cycle
after the synchronized reset ends. A completion of an old task that still
arrives finds the slot in its new state, and the block cannot tell it from
the new task's own.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``scan_en``
     - ``bist_mode``
   * - func
     - 1.25 ns
     - 0
     - 0
   * - capture
     - 1.25 ns
     - 0
     - 0
   * - shift
     - 10 ns
     - 1
     - 0
   * - bist
     - 1.25 ns
     - 0
     - 1

Setup uncertainty is 38 ps and hold uncertainty 8 ps in every mode. Every
register group with a load enable sits behind a ``tgl_clock_gate`` whose test
enable is ``scan_en``, so every flip-flop is clocked in shift.

Scan
----

Scan is full, in 16 chains from ``scan_in[i]`` to ``scan_out[i]`` whose
lengths lie within 2% of each other. The RTL holds ``scan_out`` at 0. After
global placement the flow swaps every flip-flop for its scan twin and stitches
the chains by location on the database. The tester reads ``scan_out`` only in
shift, so its paths are false in the other modes. The scan shift simulation
through every chain runs in ``make signoff``.

Memory test
-----------

``bist_mode`` is static. It selects the test side of every macro input, and
the session starts when the synchronized reset ends. Four controllers run
together, each placed with its group.

.. list-table::
   :header-rows: 1

   * - Controller
     - Macros
     - Indices
     - Words
   * - task table
     - 4 x 256x128
     - 0 to 3
     - 256
   * - pool low
     - banks 0 and 1, 4 x 256x64
     - 4 to 7
     - 256
   * - pool high
     - banks 2 and 3, 4 x 256x64
     - 8 to 11
     - 256
   * - counters and queues
     - 4 x 64x64, 4 x 32x46
     - 12 to 19
     - 64

Each controller runs March C- on all of its macros at once, with a solid and
a checkerboard background, and compares every macro separately. March C-
makes 10 operations per word (one write, four read-and-write elements and one
read). The longest controller therefore takes 256 words x 10 operations x 2
backgrounds = 5,120 cycles, and with its pipeline and result cycles a session
takes about 5,200 cycles against the specification's limit of 20,000. The
counters and queues controller finishes after 1,280 cycles.

``bist_fail`` is sticky, and ``bist_fail_macro`` holds the lowest failing
index. The tester reads the BIST outputs at the shift rate. In every mode but
shift they carry a multicycle path of 8 cycles for setup and 7 for hold,
because each changes at most once in a session and fail and index are stable
8 cycles before ``bist_done`` rises. A testbench assertion in the run
``+test=bist`` checks both.

Floorplan
---------

Cell area
~~~~~~~~~

The 50,000 placed cells are estimated as 7,000 scan flops at 0.36 um2 and
43,000 other cells at 0.09 um2, which gives 2,520 + 3,870 = 6,390 um2. The other
cells include two to five hold buffers on each of the 2,128 macro data and
control inputs, since fakeram needs 50 ps of hold at every corner. The
floorplan allows 7,000 um2, about 10% more, for the clock gates and the
larger drive strengths that repair chooses.

Macro area
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - LEF size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 4
     - 5,617.9
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 8
     - 5,617.9
   * - ``fakeregfile_64x64``
     - 8.36 x 28
     - 4
     - 936.3
   * - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 4
     - 408.6
   * - total
     -
     - 20
     - 12,580.7

Outline
~~~~~~~

At 52% utilization the core needs (7,000 + 12,581) / 0.52 = 37,656 um2. A
1.6:1 rectangle of that area is 245.6 x 153.5 um. The die is rounded up to
250 x 156 um with the long side east to west, which leaves 1 to 2 um between
the core and each die edge. Trial synthesis and the trial
placement set the real cell area, and the outline is fixed at RTL freeze.

Macro placement
~~~~~~~~~~~~~~~

The macros stand upright with all their M4 pins on one long side, the west
side at R0. They are paired face to face, MY west of the channel and R0 east
of it, so each pair shares one pin channel of 15 um. The channel holds the
pair's test selects and hold buffers. Each memory-test controller sits in or
beside the channels of its macros, and the counters and queues controller
sits among its macros in the south band. A pair
is 2 x 16.72 + 15 = 48.4 um wide, and four pairs take 193.8 um of the 250 um.
The remaining 56 um lie west of the macros and hold the ingest and status
units at their pins.

The north band holds the pool and the task table in eight columns, west to
east: pool banks 0 and 1, pool banks 2 and 3, task table 0 and 1, task table
2 and 3. Each pool column stacks the head macro over the overflow macro, so
every column is 84 um tall, and the band runs from about y = 70 um to the top
of the core, with 2 um for the halo. The task table is nearest the east edge, as the launch
path needs.

The south band (70 um) holds the logic along the data flow. The dependency
unit and the slot table sit in the centre under the pool, and the walker
lanes under the pool channels. East of the lanes come the counter banks with
their four macros, then the launch queues with theirs, then the arbiter. The
launch and completion registers sit within 20 um of the east pins, which
stand on the south half of the east edge.

The descriptor bus (128 bits) runs west to east on M6 over the macros, with
one register stage near the middle. M4 is blocked over the macros, and M5 and
M7 run north to south. At the 64 nm M6 pitch the bus takes 8.2 um of the
84 um band.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - enqueue, status
     - 324
   * - east (south half)
     - launch, credit, completion
     - 173
   * - south
     - scan, memory test
     - 41
   * - north
     - ``clk``, ``rst_n``
     - 2

The floorplan script writes the pin order of the west and east edges. The CI
floorplan check holds the placed design to these sides, the macro
orientations, the halos, the utilization and the routing layers.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry the GPU's power grid. The grid
has these layers:

* M1 and M2 rails along the cell rows.
* M5 straps running north to south, which cross every macro's M4 supply
  pins. M6 runs parallel to those pins and never meets them.
* M6 straps running east to west.
* M7 straps running north to south. M6 and M8 both run east to west, so
  without M7 an M8 strap would meet the block's grid only where it happens to
  lie over an M6 strap.
* M8 and M9 straps for the GPU's grid.

The specification's limit for static IR drop is 3% per rail, 18.9 mV at
0.63 V. The block is one flat level, so the whole limit is its own. The
analysis feeds M9 at the bump sites given in the sign-off configuration and
uses the specification's macro powers.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power each (mW)
     - Count
     - Power (mW)
   * - 256x128
     - 2.0
     - 4
     - 8.0
   * - 256x64
     - 1.2
     - 8
     - 9.6
   * - two-port
     - 0.6
     - 8
     - 4.8
   * - total
     -
     - 20
     - 22.4

The cell power comes from the activity of the run ``+test=workload``.

Clocking
--------

The clock enters on the one pin ``clk`` at the north edge, at 800 MHz in
func, capture and bist and at 100 MHz in shift. There is no other clock. The
tree is built over the flip-flops and the clock gates. The macros' clock pins
are taken off the net before the tree is built and are hung on the register
tree afterwards, so that the tree is balanced over the registers and each
macro takes its clock from a nearby branch.

``rst_n`` reaches the synchronizer's first stage under a set_max_delay of one
period, with the hold check removed.

Timing budgets
--------------

The macro figures are 218 ps from clock to output and 50 ps of setup in the
kit's typical-only Liberty, which with a 10% derate become 240 ps and 55 ps.
Budgets that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Path
     - Budget
     - Derivation
   * - east edge, register to pin and pin to register
     - 400 ps
     - 1,250 - 812 - 38. The launch and completion registers stand at the
       pins, and ``launch_*`` and ``comp_ready`` come straight from flops.
   * - west edge
     - 652 ps
     - 1,250 - 560 - 38. Every enqueue and status bit is registered at the
       pins except ``stat_ready``, which drives the status output register's
       load enable and the reply-queue pop from the pin so that a reply can
       leave every cycle.
   * - counter loop
     - 917 ps
     - 1,250 - 240 - 55 - 38, for the field select, the bypass, the
       subtract, the zero test and the test select.
   * - descriptor read
     - 972 ps
     - 1,250 - 240 - 38, less the launch register's setup, for a 4:1 select
       and up to 160 um of wire from the western task-table channel to the
       launch registers.

The test selects on the counter banks' address and write-data inputs lie
inside the counter loop, so the loop is the first path to check after each
placement.

Threshold voltages
------------------

SLVT cells may make up at most 25% of the cells, for the front end's leakage
budget. Synthesis and repair may use LVT, RVT and SLVT cells. The flow counts
the SLVT share after synthesis and after repair and keeps it under the
limit.

Decisions from the protocol models
----------------------------------

The dependency, pool and walker rules are a protocol over shared state. Two
Murphi models check them before the RTL is written (``make model``). The
message model covers enqueues with predecessors, completions, walk ends, slot
reuse and a full pool at two or three slots. The pool pipeline model covers
one pool controller cycle by cycle with its interlock and reservations. The
models were written with these rules:

* Reservation. An enqueue with ``npred`` predecessors reserves ``npred``
  overflow entries when it is taken, which is the worst case. An append that
  does not need its entry returns it at once. An append therefore never
  waits for the free list, and a full pool never blocks the walk that would
  refill it.
* Interlock. Each pool controller serializes read-modify-writes on one
  entry. Any read of an entry, by an append or by a lane, waits while an
  earlier append to that entry is between its read and its last write (two
  writes when it allocates an overflow entry). The pool has no other stall
  and no bypass.
* Completion before lane. The completion intake writes the completing state
  at least one cycle before a lane can request the head. An append granted
  before the completion is therefore seen by the walk, and one granted after
  it finds the predecessor completing and counts it as satisfied.

Figures and where they are measured
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured by
   * - launch rate
     - one launch per cycle (100%)
     - ``+test=workload`` (``FIGURE launch_rate_pct``)
   * - decrement rate
     - one per lane per cycle (100%)
     - ``+test=workload`` (``FIGURE decrement_rate_pct``)
   * - wake-up latency
     - 10 cycles at most
     - ``+test=latency`` (``FIGURE wake_latency_cycles``)
   * - memory test length
     - under 20,000 cycles
     - ``+test=bist`` (``FIGURE bist_cycles``)
   * - cell count and SLVT share
     - about 50,000 placed, SLVT 25% at most
     - synthesis report, then the trial placement run record
   * - setup and hold in four modes, SS and FF
     - no violation
     - ``make signoff``
   * - static IR drop
     - 3% per rail
     - ``make signoff``
   * - scan chain lengths
     - 16 chains within 2%
     - CI floorplan check

Hand-off
--------

The block is handed to chip integration with these items:

* GDS
* LEF
* Liberty timing models for the slow and fast corners
* the scan-inserted netlist
* SPEF and SDC
* the pin order of the west and east edges
* a test note that maps the chains and the memory-test controllers to the
  macros

The job is done when all four modes close at both corners and the memory test
session passes on the final netlist.
