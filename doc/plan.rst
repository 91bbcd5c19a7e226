Kurnool-TGL specification
=========================

Kurnool-TGL is the device-side task launcher of a data-center GPU front end.
Kernels on the shader cores enqueue child tasks, and each task waits on up to
eight events, every one of them another task's completion. The block holds
1,024 task slots, tracks each task's predecessors and sends the task to the
workgroup dispatcher once its last predecessor has completed. The GPU carries
two of them, one per front end.

You build it flat as one level, ``tgl``, in ASAP7 at 800 MHz (SS corner,
0.63 V, 100 C), with 20 SRAM macros. The target is about 50,000 placed
standard cells, and the built design has about 80,000 (section Floorplan).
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
     - Contains the four descriptor macros, a one-descriptor write buffer per bank
       and the read path to the launch registers.
   * - memory test
     - ``tgl_bist``, ``tgl_bist_result``
     - Four March C- controllers, each placed with its macro group, and the
       result logic for the south pins.

SRAMs, clock gates and synchronizers are used only through the wrappers
``tgl_sram_sp``, ``tgl_sram_2p``, ``tgl_clock_gate`` and ``tgl_sync``. The
macro wrapper holds the one test select that is allowed on each macro input.

``tgl_tracker`` contains the slot table, the dependency unit, the pool, the
completion intake, the walker lanes and the counter banks. ``tgl_launch``
contains the launch queues, the ready bitmap, the refill scanner and the
arbiter.

``LANES`` is a package parameter and is set to 4, the only value that the
plan offers. A walk of at most one successor holds its lane for 3 cycles, so
four lanes retire up to 4/3 completions per cycle, and two lanes at most 2/3,
which is below the one launch per cycle that a closed loop needs (71.2% in the
closed loop of ``+test=workload`` with two lanes, review rows L1 and L9).
Synthesis gives 82,306 cells with four lanes on the eleventh pass, and gave
82,328 with four and 74,791 with two at the choice of ``LANES`` (run record
"Synthesis cell count and the choice of LANES"), so the count lies far above
the planned 50,000 either way. Most of the excess lies in the slot table with its read
ports, in the free and ready bitmaps with their searches, and in the memory
test's compare registers. A smaller slot table would need fewer read ports and
would halve the rate of appends to different heads. It is left open.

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
of all four macro types. A write stores the word. Read data is registered and
held in every cycle without a read. A read and a write to one address of a
two-port macro in the same cycle return the old word. For the memory test a
model can plant one bad bit (``+bad_macro=N`` holds bit 2 of address 5 of
macro N at 1). With ``+bad_kind=neighbour`` that bit reads 1 only while it
and both its neighbours hold 0, which only the solid background shows, and
``+also_bad_macro=M`` plants a plain bad bit in a second macro. The bench's
``+test=bist_bad`` run uses both, with macros 5 and 13, and expects index 5.
The bench's ``+test=bist`` run first runs a session with good macros and
then one session for each macro listed in ``+bad_sessions`` (14 and 17, a
counter macro and a queue macro, whose indices take every bit of
``bist_fail_macro`` both ways). Each listed macro holds its bad bit only within
its own session's window of ``+session_ns`` nanoseconds, and each session must
report that macro alone. ``make bist-sweep`` plants a single plain bad bit in
each of the 20 macros.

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
overflow entry, and a list of k successors (k of at least 1) uses
floor((k-1)/4) overflow entries.

Overflow entries are allocated from the front of one free list. Since
initialization links entry o to entry o+1, consecutive allocations rotate over
the four pool banks.

Dependency tracking
-------------------

A slot is free, waiting, launched or completing, and changes state as given
in "Kurnool-TGL interface", section Task life. The slot table is read by the
dependency unit and the completion intake.

Enqueue and the guard
~~~~~~~~~~~~~~~~~~~~~

The enqueue port has a skid of two registers behind a registered
``enq_ready``. An enqueue is taken in every cycle in which the port is ready
and is answered as given in "Kurnool-TGL interface", section Replies, with
``NO_SLOT`` only while ``FREE_SLOTS`` is 0 and ``NO_POOL`` when fewer than
``npred`` overflow entries can be reserved. While slots are free but the
allocator has not yet found one, ingest waits a few cycles instead. Neither
shortage holds the port, because a kernel that blocks on an enqueue can hold
a shader core that the dispatcher needs, and a launch path that backs up into
the enqueue port could then deadlock the GPU. Replies leave through a reply
queue of four entries, which never stalls while ``stat_ready`` is high.

Launch activity can delay enqueue acceptance in one way only. The task table
has a write buffer of one descriptor per bank, and a launch read wins the
bank's port over the buffered write. The allocator skips a bank whose buffer
is full, so an enqueue waits in ingest only while every bank with a found slot
has a full buffer, or when the one allocated a cycle earlier went to the same
bank. Every launch
takes a credit, so the wait ends at the latest when the dispatcher stops
returning credits, and it cannot deadlock the GPU (row D1 of "Kurnool-TGL
design review"). The task table reports a descriptor as written
(``desc_done``) one cycle after the macro write.

The allocator keeps four searchers, one per task-table bank, each over the
bank's 256-bit part of the free bitmap. A search takes two pipelined stages,
the first to find the first 16-bit word with a free bit and the second to find
its lowest free bit, so the lowest free row of a bank is found first. Each bank
keeps a queue of four found slots. Allocation rotates over the banks, starting
from the bank after the last one allocated and skipping a bank whose queue is
empty or blocked or whose task-table write buffer is full, so consecutive
descriptors go to different task-table banks.
An enqueue without predecessors can be taken every cycle.

At allocation the dependency unit writes the counter with 1 + ``npred``. The
extra 1 is the enqueue guard, which keeps the count above zero until every
predecessor has been checked. A task without predecessors gets a count of 1
through a set queue of depth 2 in its counter bank. A task with predecessors
gets its count of 1 + ``npred`` before its first append.

Each predecessor is checked at the moment its append is granted by the pool
controller of the predecessor's head, one task after another in the order of
allocation (section Checks of enqueues with predecessors). A predecessor that is waiting or
launched gets the append, and its walk will later decrement the new task. A
predecessor that is free or completing, or that is the new task's own slot,
counts as satisfied. It is passed without a pool access, and its reservation
is returned at once. A predecessor named twice gets two appends and two
reservations. The dependency unit collects the satisfied ones, adds the guard
and removes them all in one subtract. The subtract is issued 2 cycles after
the last append grant, which is after the last head write, and only once the
task table reports that the descriptor is in the macro itself, not merely in
its write buffer. A count therefore reaches zero exactly once, after every
decrement that it waits for, and the launch reads the new descriptor. A task
without predecessors becomes ready when its descriptor is in the macro.

Checks of enqueues with predecessors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ingest takes an enqueue with predecessors in any cycle, as it takes one
without. The dependency unit holds up to three such tasks in a check queue in
front of its engine, and the handoff register waits only while that queue is
full, except in a cycle in which the engine takes the queue head on a last
name that is already satisfied, since that frees a place without waiting for a
pool grant. The engine takes one task at a time in the order of allocation and makes
one check a cycle, at best. The count of the task at the head of the check
queue is set while the engine checks the task before it, so a task taken from
the queue starts its checks at once, and the engine goes from its last append
grant straight to the next task's first check. Only a task that reaches an
idle engine with the queue empty spends a cycle on its set in the engine. The
engine probes the head's first name in the slot table in the cycle before it
can take the head. Each finished task
passes into a pipeline of two drain stages and a subtract stage, so the
subtract is issued two cycles after the last grant while the engine checks the
next task. At its counter bank the subtract goes ahead of the engine's set,
which goes ahead of the queue head's set, the set queue and the guard queue. A descriptor write that
completes while its task waits in the check queue, is in the engine or is in
the finish pipeline is counted in that task's subtract, never sent to the guard
queue. ``NO_POOL`` is judged with the reservation of the task in the handoff
register counted too, because the pool takes it only at the handoff.

The allocator skips a bank's next found slot while it equals a name not yet
checked, in the handoff register, in the check queue or in the engine. Without
this margin a stale name could form a cycle: a task names a slot whose task
then completes, the slot is allocated to a later task that names the first,
and the first task's check then finds the slot waiting. With it, an unchecked
name never finds a task allocated after its enqueue, so a task waits only on
tasks allocated before it and the waits never form a cycle. The message model
deadlocks without the margin (section Decisions from the protocol models).

Pool entries are reserved when the enqueue is taken, and the pool controllers
keep their read-modify-writes in order. Both rules are given in section
Decisions from the protocol models.

Pool controllers
~~~~~~~~~~~~~~~~

Each pool bank has one controller for its head macro and its overflow macro.
An append's read of a head waits while an earlier append to that head is in
its data cycle or its write cycle, 2 cycles in all. A lane's read of that head
does not wait. It is served from the append: in the append's data cycle the
lane takes the entry as it is written, and in the write cycle it takes a copy
of it one cycle later. Appends to one bank are granted at least a cycle apart.
An append's head write yields to every lane head read of its bank. It then
waits in its bank's hold register and is written in the next cycle in which no
lane reads the bank. While a write waits, the completion intake drops
``comp_ready`` for a cycle (section Completion and walk), so no new lane can
keep the port, and the write is in the macro within 5 cycles of its yield
while the completion queue is empty, and by argument within 15 when the queue
is full. A lane that reads the held head takes the held
copy, and no append reads that head, and no other write of the bank starts,
until the held write is in the macro. A bank never has two writes pending,
because a waiting write goes ahead of append reads. The grant after
an append's data cycle also meets its head write on the port, where append
reads come last, so appends to one bank go at one per 3 cycles, whether their
heads are the same or different, and appends to different banks at one per
cycle. An
append to a full head writes the overflow entry and the head in the same
write cycle.

An append is granted when its predecessor is active (waiting or launched) and
is not the new task's own slot, when it wins the head macro's port, when no
interlock applies and when a prefetched free entry is available.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Macro
     - Port priority, highest first
   * - head
     - initialization, head reads of lanes loaded from the pins, head reads of
       lanes loaded from the completion queue (lane 0 first in each group),
       append write, lane head clears, append reads
   * - overflow
     - write of a moved head, initialization, free list, lane entry reads
       (lane 0 first)

The free list is a head register and a length counter. A prefetch queue holds
the next four free entries and is refilled by one link read every two cycles.
A walk end returns its chain to the front of the list by writing the list
head into the chain's last entry. Prefetch reads and chain-return writes
alternate and never overlap, because both move the list head.

Completion and walk
~~~~~~~~~~~~~~~~~~~

The completion intake registers each completion slot at the pins and then
decodes it into 32 one-hot group lines and 32 entry lines. The slot table
reads the launched bit as an AND-OR of those lines, which keeps the 1,024-way
select and its fanout off the lane-assignment path, and the same lines drive
the completion's write into the slot table. The decode stands behind the pin
register because the 812 ps input delay at the east edge leaves no room for
it ahead of the register (run record "Second trial placement, with the
completion slot decoded at the pins"). An accepted slot moves to
completing. A completion that no free lane takes in the cycle after the pins
waits in a completion queue of 8 entries with an accepted bit from the check,
so a dropped completion also holds a place until its turn. ``comp_ready`` is
asserted while the queue's count, the registered inputs and 4 more entries fit
in the queue. It is low for one cycle after a cycle in which two completions
whose slots share a pool bank (``slot[1:0]``) were taken, and in the cycle
after any cycle in which an append's head write waits in a hold register. The
pair compare runs from the pins straight into the ``comp_ready`` flip-flop.
A lane loaded from the pins, not from the completion queue, is marked fresh
until its walk ends, and its head read goes ahead of other lanes' head reads.

A lane loads the completion's slot, its head address and its walk state as
soon as the completion is assigned to it, before the slot-table check is
known. The check sets only the lane's busy bit, and a completion that was not
accepted loads a lane without starting it. The deep check therefore reaches
one flip-flop a lane instead of the lane's address and state (review row D7).

A lane reads the head entry and then each overflow entry in link order. It
asks for the next entry as soon as the current one arrives, so the four
successors of an entry cover the read latency and the lane decrements once a
cycle. A head with a single successor does not cover it, so one cycle without
a decrement follows that successor. Each completion carries a 3-bit take stamp,
the count of a free-running counter in its take cycle, which both completions
of a pair share and a queued completion keeps. The walk's first successor
carries it to the counter bank and the launch queue.

A walk ends as soon as no entry read is pending or outstanding and its last
successor is in the lane's crossbar register or its second place. A head of at
most one successor and no link therefore ends the walk in the cycle in which
the head arrives (cycle 3), and the lane can be assigned again in the next
cycle, so such a walk holds its lane for 3 cycles. The successors left in the
crossbar register go to the counter banks while the next walk reads its head.
At the walk end the lane moves the slot, the head's clear and the chain of
overflow entries into its retire register. That register clears the head,
returns the chain to the free list with one write to its last entry, and frees
the slot only after both. A walk cannot end while its lane's retire register
is occupied. Slots are freed at up to two per cycle, the lowest lanes first,
so the frees keep up with one completion per cycle and catch up after a
burst.

Each counter bank is a read-modify-write pipeline. The counter loop runs in
one cycle from the macro's read data to its write inputs and contains the
field select, the bypass, the decrement or subtract, the zero test and the
test select. The write-back happens in the read-data cycle, so the macro can
miss only the write made in the read's own address cycle. One bypass register
holds the word written in the last cycle and covers that case. A task becomes
ready when its waiter count equals the subtrahend, and an underflow never
signals ready. The ready output always drains, into a queue or into the ready
bitmap, so the loop never stalls between read and write.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Priority, highest first
   * - counter bank
     - first successor of a walk (the oldest take stamp, then round robin over
       the lanes), a refill read that has waited a cycle, dependency
       operations, other successors (round robin), a new refill read

Launch queues and refill
~~~~~~~~~~~~~~~~~~~~~~~~

A counter bank never waits on a launch queue. Each queue is two head
registers in front of its 32-entry macro, so it holds 34 tasks. The counter
banks mark a ready task that is a walk's first successor. A queue ranks the
tasks offered to it in one cycle: marked first successors by take stamp, the
oldest first and equal stamps in bank order, then the refill response, then
the other ready tasks in bank order. A stamp is older than another when the
other lies one to three counts after it, so the order holds for completions
taken up to three cycles apart. A queue whose
macro is empty and that holds at most one task takes up to two, the higher
ranked ahead, any other queue that is not full takes the highest ranked one,
and a full queue takes none. A ready task that its queue cannot take in that
cycle sets its bit in the 1,024-bit ready bitmap.

The refill scanner takes two pipelined stages. The first picks a bitmap word
and a bound. While the word being searched holds set bits above the one being
taken, it stays on that word with the bound just past that bit, and otherwise
it takes the next word with a set bit, wrapping at the end. The second stage
takes the lowest set bit at or above the bound, so a backlog in the bitmap
leaves at one task per cycle. The scanner clears the bit
when it issues the counter read, which gets the priority and the workgroup
count in a free cycle of the bank's read port. If the queue is full when the
response arrives, the bit is set again and the scanner moves on, so a full
low-priority queue never holds back a high-priority task. Refills are issued
while any queue is not full.

A task enters its queue with a new age stamp, taken from the free-running
26-bit age counter in the cycle in which it is offered to its queue (cycle 6
of a wake-up, or the cycle of the refill response). A task that enters from
the bitmap is therefore ordered by the cycle in which it entered, and tasks
that became ready later but entered the queue earlier can leave before it.

Arbitration and credits
~~~~~~~~~~~~~~~~~~~~~~~

A head's wait is the age counter minus its stamp, modulo 2^26. A head has
aged when its wait exceeds ``AGE_LIMIT``, and a limit of 0 turns ageing off.
Among aged heads the longest wait goes first, and a tie goes to the lower
priority number. Without an aged head, priority 0 goes first.

The arbiter launches only while it holds a credit. The count resets to 16,
gains one for each registered ``credit_return`` from the first cycle after
the synchronized reset, and loses one at the grant in cycle 7. ``LAUNCHES``
counts in cycle 8. Task-table reads win over writes, and a
write waits in its bank's buffer.

Pipelines and wake-up latency
-----------------------------

Cycle 0 is the cycle in which ``comp_valid`` and ``comp_ready`` are high at the
pins. The completion's first successor in walk order, if the completion makes
it ready, raises ``launch_valid`` in cycle 9.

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
walk order. The successor k places further on follows k cycles later while
nothing else uses the walk's pool and counter banks and no other task is
launched, one cycle more behind a head with a single successor. When two
completions are taken in one cycle, the first successor of each is launched by
cycle 10, unless tasks of higher priority that the other completion makes ready
go first. If both are of one priority, their empty queue
takes both in one cycle. If the two heads lie in one pool bank, or the two
first successors in one counter bank, the second is ready in cycle 7 instead
of 6 and launches in cycle 10. The paired case of ``+test=latency`` measures 9
and 10 cycles at the pin.

To keep that margin while other walks are in progress, the head read of a
lane loaded from the pins loses only to initialization and to an earlier such
read, and a walk's first decrement wins bank arbitration. Two such reads meet
in one bank only as the two halves of a pair, because ``comp_ready`` is low in
the cycle after a pair in one pool bank, so each is in its cycle 2, or cycle 3
for the second of a pair. A completion offered in that cycle is taken a cycle
later and counts from its own take. The limit assumes every queue empty, a
credit held, ``launch_enable`` set, no completion waiting in the completion
queue, and no more than n + 1 completions taken in any n consecutive cycles.
Within that rule a first successor is late by at most one cycle, at its
counter bank or at its queue, and first successors that meet there go in the
order of their take stamps, so each is launched by cycle 10 of its own take.
A pair and a third completion in the next cycle whose first successors share a
counter bank launch in cycles 9, 10 and 11, the last being cycle 10 of the
third completion. Two pairs in consecutive cycles lie outside the rule, and
can reach cycle 12, or park a first successor in the ready bitmap until
cycle 15 (review rows L7 and L8). ``+test=latency`` runs the case of review
row L7 with every successor in one counter bank, the pair and third completion
with the pair's successors in one bank and the third's in another for every
ordered pair of banks at each of the four priorities (48 layouts), 60 rounds
of the one-bank shape with random slots and random bursts inside the rule, and
measures at most 10 cycles. An append in its read-modify-write
on the completed task's head costs the first successor nothing, because the
lane takes the head from the append, and appends to other heads of the bank
cost it at most one cycle. ``+test=latency`` takes the completion at offsets
of -2 to +8 cycles
from such an append, with room in the head and with a full head, and measures
9 and 10 cycles. Two completions in one cycle whose heads share a pool bank
read their heads in cycles 2 and 3, because an append's write in that bank
yields to every lane head read. ``+test=latency`` races an append in the same bank against such a pair
at offsets of -4 to +8 cycles, and takes a pair one cycle after two walks whose
heads share its pool bank, and measures 9 and 10 cycles (review rows D11 and
L5).

The block sustains one launch per cycle, and one decrement per lane per cycle
when successors spread over the counter banks. A walk of at most one successor
holds its lane for 3 cycles, so four lanes retire up to 4/3 completions per
cycle, and slots are freed at up to two per cycle. Enqueues with predecessors
no longer hold the port, and the allocator steers around a task-table bank
whose write buffer is full. ``+test=workload`` measures one launch per cycle
in four closed loops: enqueues without predecessors, 64 chains of 15 tasks
(the first 896 launches in 896 cycles), and one enqueue in four and one in
two naming a running task (review rows L9 and L12). The dependency engine
makes one check a cycle at best, and its appends wait for the pool banks'
lane reads, so a loop in which every enqueue names a running task holds the
port. The workload run measures that loop without judging it.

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
reset the pool controllers write rows 0 to 255 of every pool macro in the
first 256 cycles, one row per cycle. Every head entry is cleared, and each
overflow entry o is linked to entry o+1, so the free list holds all 1,024
entries in index order. ``init_done`` rises 260 cycles after the synchronized
reset ends (``INIT_CYCLES``). The task table, the counter words and the queue macros need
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
the chains by location on the database. Within each chain the flops of one
clock branch follow each other, because a shift path between two branches
carries their skew and misses hold more often. Once the clock tree is built,
each chain keeps its flops and its port buffers and is reordered so that the
flops of one leaf net follow each other. The tester reads ``scan_out`` only in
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
a checkerboard background, one operation per cycle. Read data is registered
once more before the compare, and every macro is compared separately. The
32-word queue macros have their own bus, which drops the controller's
addresses 32 to 63, and are compared on their 46 bits. March C- makes 10
operations per word (one write, four read-and-write elements and one read).
The longest controllers therefore take 256 words x 10 operations x 2
backgrounds = 5,120 cycles, and 5,125 with their pipeline. The counters and
queues controller takes 1,285 cycles. ``bist_done`` rises 5,141 cycles after
``rst_n`` rises, as the run ``+test=bist`` measures, against the
specification's limit of 20,000.

``bist_fail`` is sticky, and ``bist_fail_macro`` holds the lowest failing
index. The tester reads the BIST outputs at the shift rate. In every mode but
shift they carry a multicycle path of 8 cycles for setup and 7 for hold,
because each changes at most once in a session and fail and index settle 12
cycles before ``bist_done`` rises. A testbench assertion in the run
``+test=bist`` checks both.

Floorplan
---------

Cell area
~~~~~~~~~

The first estimate was 50,000 placed cells, 7,000 scan flops at 0.36 um2 and
43,000 other cells at 0.09 um2, which gives 2,520 + 3,870 = 6,390 um2. The
other cells include two to five hold buffers on each of the 2,128 macro data
and control inputs, because the kit's typical-only fakeram model asks for
50 ps of hold, so the buffer count is an estimate.

The built design is larger. The first synthesis, with four lanes, gave
82,328 cells with 11,213 flip-flops and about 9,880 um2 of standard-cell area
(run record "Synthesis cell count and the choice of LANES"). Scan adds about
0.07 um2 per flip-flop and repair about a tenth, so about 11,800 um2 of cells
are placed. The outline below is sized from this figure.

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

The outline is taken from the scan-inserted netlist at the freeze, 9,526 um2
of cells beside 12,581 um2 of macros. At the specification's starting
utilization of 52% the core needs (9,526 + 12,581) / 0.52 = 42,513 um2. At
1.6:1 with a margin of 2.16 um, one row height, on every side, the die is
266.4 x 166.5 um and the core 262.08 x 162.18 um (42,505 um2), with the long
side east to west.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 266.4
     - 166.5
     - 44,356
   * - core
     - 262.08
     - 162.18
     - 42,505

The first full pass used a larger die of 280 x 175 um, derived from the
placed area after repair instead of the netlist that placement starts from,
and placed at 48.3% (run record "First full pass to GDS").

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit d0258fa. Its synthesis gives 72,700 cells
(10,363 flip-flops, 218 clock gates) and 8,766 um2 of standard-cell area, and
scan brings the netlist to 9,526 um2. After the freeze, an RTL change needs a
reason from a report, a review or a failing test, and its commit message
names that reason.

Three changes followed the freeze. A walker lane now loads its slot and
address at assignment (review row D7, from the sign-off timing report), a
lane's head read takes an open append's entry (review row D2, from a bench
case), and the memory-test result logic is clocked only at the end of a
session (from the bench's idle clock check). Synthesis of the changed RTL gives
73,308 cells (10,429 flip-flops, 219 clock gates) and 8,818 um2 of cells. With
scan, about 9,600 um2 of cells ask for a core of 42,670 um2 at 52%, 0.4% above
the core of the outline, which is kept. The pool's held head write of review
row D11 came later and brought synthesis to 73,816 cells (10,497 flip-flops,
220 clock gates) and 9,219 um2 of cells. The slot-row registers of review row
D10 then brought it to 73,787 cells (10,481 flip-flops) and 9,227 um2, or
9,991 um2 with scan, which at 52% would ask for a core 2.1% above the
outline's. The outline stays as fixed at the freeze, so placement starts at
53.1%.

The repairs of review rows L7, L9 and L12 came from failing bench cases: the
take stamps, the lanes' retire registers with two slot frees per cycle, the
check queue with its finish pipeline and allocation margin, and the
allocator's skip of a bank with a full write buffer. They bring synthesis to
89,852 cells (11,671 flip-flops, 223 clock gates) on the fourteenth pass,
which also has the check queue of three.

Size as built
~~~~~~~~~~~~~

The specification estimates about 50,000 placed standard cells. The flow
synthesizes the design flat, so ``make units`` synthesizes the same RTL with
the same mapping once more with the hierarchy kept, to count cells by unit
(``scripts/unit_cells``). Nothing is optimized across module edges there, so
its total is about a fifth higher than the flat one, and the shares are the
figures to read. The table comes from the RTL of commit d319492, the RTL of
the eleventh pass, and the flat total from that pass's synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Clock gates
     - Area (um2)
     - Share (%)
   * - Ingest
     - 19,668
     - 1,940
     - 72
     - 2,308.9
     - 19.6
   * - Status
     - 2,189
     - 552
     - 12
     - 320.7
     - 2.2
   * - Slot table
     - 21,398
     - 2,048
     - 32
     - 2,625.6
     - 21.4
   * - Dependency
     - 3,715
     - 664
     - 9
     - 480.7
     - 3.7
   * - Pool
     - 13,314
     - 618
     - 4
     - 1,376.8
     - 13.3
   * - Completion intake
     - 1,208
     - 122
     - 1
     - 144.7
     - 1.2
   * - Walker lanes (4)
     - 3,952
     - 692
     - 4
     - 497.3
     - 3.9
   * - Crossbar
     - 583
     - 20
     - 1
     - 61.6
     - 0.6
   * - Counter banks
     - 3,364
     - 476
     - 0
     - 422.6
     - 3.4
   * - Launch arbiter
     - 2,460
     - 176
     - 2
     - 271.1
     - 2.5
   * - Launch queues, ready bitmap and refill
     - 19,925
     - 1,724
     - 72
     - 2,340.4
     - 19.9
   * - Task table
     - 3,040
     - 584
     - 4
     - 363.0
     - 3.0
   * - Memory test
     - 4,913
     - 1,605
     - 9
     - 757.4
     - 4.9
   * - Top
     - 463
     - 26
     - 0
     - 50.3
     - 0.5
   * - total, hierarchical
     - 100,192
     - 11,247
     - 222
     - 12,021.0
     - 100.0
   * - total, flat
     - 82,306
     - 11,032
     - 222
     - 10,221.7
     -

The slot table is the largest unit, because each of its 1,024 entries keeps
a 2-bit state in flip-flops with its own next-state logic for five write
ports, and the two completion checks and two predecessor probes read across
all 1,024 entries. The launch queues come close, since the ready bitmap adds
another 1,024 flip-flops with two 1,024-line decoders and four 256-line
decoders, and the refill scanner selects one 16-bit word of 64 and searches
it. The ingest unit is mostly the allocator, whose free bitmap of 4 x 256 bits
needs a word select, a lowest-bit search and eight name compares per bank, and
the memory test keeps 1,464 of its 1,605 flip-flops to capture read data for
the compare. Against the RTL of commit 00e23cf, which had two lanes, the flat
total is 8,519 cells larger (73,787 then); in the hierarchical count the pool
grew by 5,327 cells, with its head reads and hold registers for four lanes,
and the walker lanes by 1,994. The rest of the difference from the estimate
lies in the per-slot structures above, which the estimate did not count, and
in the hold buffers that placement and the clock tree add.

Macro placement
~~~~~~~~~~~~~~~

The macros stand upright with all their M4 pins on one long side, the west
side at R0. They are paired face to face, MY west of the channel and R0 east
of it, so each pair shares one pin channel of 15 um. The channel holds the
pair's test selects and hold buffers. Each memory-test controller sits in or
beside the channels of its macros, and the counters and queues controller
sits among its macros in the south band. A pair
is 2 x 16.72 + 15 = 48.4 um wide. Neighbouring pairs stand back to back
3.5 um apart, closer than their two 2 um halos, so no sliver of rows is left
between them. The four pairs span about 205 um, from x = 42 um to x = 248 um.
The 40 um west of them hold the ingest and status units at their pins, and
about 16 um remain east of them.

The north band holds the pool and the task table in eight columns, west to
east: pool banks 0 and 1, pool banks 2 and 3, task table 0 and 1, task table
2 and 3. Each pool column stacks the head macro over the overflow macro with
2.16 um between them, so a pool column is 86.2 um tall and a task-table
column 84 um. The band runs from y = 75.6 um to 2 um below the top of the
core. The task table is nearest the east edge, as the launch
path needs.

The south band (about 73 um) holds the logic along the data flow. The dependency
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
     - scan, memory test, ``clk``, ``rst_n``
     - 43

``scripts/pin_order`` writes the pin order of every edge from a database into
"Kurnool-TGL pin order". The CI
floorplan check holds the placed design to these sides, the macro
orientations, the halos, the utilization and the routing layers.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry the GPU's power grid. The grid
has these layers:

* M1 and M2 rails along the cell rows.
* M5 straps running north to south, 0.12 um at 5.4 um, which cross every
  macro's M4 supply pins. M6 runs parallel to those pins and never meets them.
* M6 straps running east to west, 0.288 um at 5.4 um.
* M7 straps running north to south, 0.544 um at 10.8 um. M6 and M8 both run
  east to west, so without M7 an M8 strap would meet the block's grid only
  where it happens to lie over an M6 strap.
* M8 and M9, a mesh of 0.96 um straps at 2.92 um for each net, with a via
  array at every crossing.
* Over each register file, M5 straps at 0.96 um and M6 and M7 straps at
  2.16 um, joined straight to M8.

The specification's limit for static IR drop is 3% per rail. The sign-off
analysis runs at the typical supply of 0.7 V, so the limit is 21 mV there
(18.9 mV at the slow corner's 0.63 V). The block is one flat level, so the
whole limit is its own.

The grid is sized for the load that the sign-off analysis applies. The run
``+test=workload`` of the first full pass gave 94.1 mW at TT, 134 mA a rail.
Of that, 85.3 mW lies in the macros, because the analysis adds the
specification's macro powers to the power in the macros' Liberty models, and
8.8 mW in the cells. The first full pass dropped 77.3 mV at the worst macro,
and 56.1 mV of it lay in the lateral spread on M9 from a bump to its load, so
the top layers take the budget. M8 and M9 carry only supply, so each is a mesh
that gives a third of the layer to each net, about 1.2 ohm a square per net
at the layer's 0.401 ohm a square. Each register file draws about 7 mA a rail
through a few square microns, so it gets its own dense straps. M5 to M7 take
10.2%, 15.8% and 15.0% of their tracks, nearly all of the increase over the
register files, and nothing changed over the north band, where the descriptor
bus runs on M6.

The GPU feeds the block from a bump array of 50 um pitch over the block, VDD
and VSS in a checkerboard. Bump (i, j) stands at x = 25 + 50 i and
y = 28 + 50 j, and carries VDD where i + j is even and VSS where it is odd.
At 266.4 x 166.5 um there are five columns and three rows, 8 VDD and 7 VSS
bumps. Each bump lands on a 16 um square pad, which feeds every M9 strap of
its net that lies wholly beneath it. The analysis takes four points on each
such strap, 2 and 6 um either side of the bump's row, 164 points for VDD and
140 for VSS. The floorplan step prints them as its "bump" lines, and the
sign-off configuration lists the same points.

On a placed copy of the new outline, with the first pass's per-instance
powers, the worst drop is 10.0 mV (1.43%) on VDD and 14.1 mV (2.01%) on VSS,
at a launch-queue register file between VSS bumps about 40 um away:

.. list-table::
   :header-rows: 1

   * - Step
     - First pass, VDD (mV)
     - New grid, VSS (mV)
   * - bump to M9, lateral in the mesh
     - 56.1
     - 11.9
   * - M9 to M8
     - 1.8
     - 0.02
   * - M8 to M7
     - 2.2
     - 0.11
   * - M7 to M6
     - 5.3
     - 0.29
   * - M6 to M5
     - 5.6
     - 0.57
   * - M5 to the macro's M4 pins
     - 6.3
     - 1.15
   * - total
     - 77.3
     - 14.1

These figures come from OpenROAD's grid analysis with sign-off's sheet and cut
resistances, on a placement without a clock tree and with the cell power spread
by area. The 16 um pad is an assumption of this plan, and the margin depends on
it. The sign-off IR check of the closing run gives the figure that counts.

Clocking
--------

The clock enters on the one pin ``clk`` at the middle of the south edge, at
800 MHz in func, capture and bist and at 100 MHz in shift. There is no other
clock. The architecture first put ``clk`` and ``rst_n`` on the north edge.
Nearly every register lies in the south band, so both pins stand at the
middle of the south edge, next to the scan and memory-test pins, and the
tree's root sits among its registers.

What the tree must give
~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are taken from the mean register clock, and sign-off bounds
the skew at the port registers by 5% of the period (62.5 ps). The tree holds
every register, and every macro clock pin, within 60 ps of every other at SS,
so that no internal path loses more than a port path does. The derate of 5%
charges each path on the part of the clock that its two ends do not share, so
the mean register insertion is held to 350 ps at SS, which charges at most
35 ps on a path that splits at the root. The clock slew is held to 55 ps at
SS in the clock stage's estimate, which leaves room for the routed wires under
sign-off's 60 ps at TT.

The clock network is the one part of the block's power that the layout can
move: release 1.0 spent 6.10 mW of its 95.6 mW there, in 1,953 clock buffers,
596 dummy loads and 220 gates. The tree aims at 4.5 mW, with the smallest
buffers that meet the slew and no dummy loads.

Sinks
~~~~~

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Where they lie
   * - registers on the free clock
     - 1,425
     - mostly the south band (1,196 of them below 80 um on the release
       run's placement)
   * - registers behind clock gates
     - 9,056
     - behind 220 gates of 1 to 512 registers (median 16); 20 gates spread
       their registers over more than 60 um, among them the four memory-test
       capture gates (512, 440, 256 and 256 registers), the enqueue skid
       gate along the west edge and the enqueue entry gate, whose 151
       registers span 155 um
   * - macro clock pins
     - 28 on 20 macros
     - the task-table and pool macros in the north band, the counter and
       queue macros in the south-east

Structure
~~~~~~~~~

Each register is reached through the same kinds of stage: the free tree,
then a clock gate or a leaf buffer, and for a gated group of more than 16
registers one leaf buffer below its gate. The clock stage
(``flow/tgl/clock.tcl``) builds it in steps 1 to 8, and the global route
and ECO stages correct it on the wires (steps 9 and 10).

1. The macros' clock pins are set aside, so that the tree is built over the
   registers and the gates only.
2. Each gate becomes an ``ICGx4``. A gate whose registers do not fit in one
   group of 32 within 30 um is copied, one copy for each such group, with the
   same clock, enable and test enable. A single gate for registers 100 um
   apart drives them through a long net, and its own delay then reaches
   122 ps against 33 ps for a compact gate (run record "Clock tree by
   design"). On the placement of this plan the 220 gates of the RTL become
   482.
3. A gate drives up to 16 registers within 25 um itself (233 gates). A larger
   group gets one level of ``BUFx8`` leaf buffers, each driving 16 registers
   within 25 um (249 gates), and the gate stands at the centre of its leaf
   buffers.
4. The builder then builds the free tree only, over the free registers in
   leaves of 12 within 25 um and over the gates' clock pins in groups of 4
   within 30 um, from ``BUFx16f``, ``BUFx12`` and ``BUFx8``, with no dummy
   loads. It counts each gate's branch as that sink's insertion delay, so the
   gated registers come out with the free ones. It builds the gates' part and
   the registers' part as two trees that meet at the clock pin (review row
   C3). The builder makes every buffer a ``BUFx16f``, and its 255 leaf
   buffers, which took half of the clock network's power on the ninth pass,
   are then taken to ``BUFx8`` (run record "Clock trials after the ninth
   pass").
5. Each macro clock pin hangs on its own ``BUFx8``, fed from the net that
   feeds the nearest free leaf buffer, so that the pin arrives with the
   registers.
6. A net whose sink slew is over 55 ps at SS is split into compact groups,
   each behind a ``BUFx12`` of its own.
7. The target is the mean arrival of every register. A gate whose registers
   arrive more than 10 ps early gets a ``BUFx4`` below it, driving all of the
   gate's loads, and a macro pin a ``BUFx12``. Below the gate the buffer
   switches only while the gate is enabled. At the gate's clock pin, where
   they stood up to the eleventh pass, 307 such buffers took 0.73 of the
   clock network's 4.90 mW in the workload (run record "Eleventh pass"),
   and on the twelfth pass, with the buffers below the gates and ``BUFx8``
   gate leaves, the clock network took 4.28 mW (run record "Twelfth pass").
   A macro buffer more than 20 ps late moves to a tree net within 40 um that
   arrives earlier, and a leaf more than 20 ps early gets a ``BUFx4``. A delay buffer or a move that leaves its pins further from the
   target is taken back.
8. Each scan chain is reordered by the tree's leaf nets (see "Scan").
9. On the global route, the global route stage (``flow/tgl/global_route.tcl``)
   reads each buffer-driven clock net's wire delay to its loads on the
   global route's parasitics. Loads that the wire reaches more than 35 ps
   after the driver move to a copy of the driver at their centre, fed from
   the driver's own input net, and the stage routes again and repairs in a
   session of its own (``flow/tgl/global_route_repair.tcl``). On the eighth
   pass's extracted layout every clock wire stayed under 26 ps; on the ninth
   pass the router detoured two clock nets and reached eleven leaf buffers
   through up to 57 ps (run record "Ninth pass, one make signoff"). On the
   tenth pass, the release 1.1 run, one net was copied, and the skew on the
   global route went from 78.0 to 63.1 ps (run record "Tenth pass, the
   release 1.1 run").
10. On the routed layout, with the extracted wires, the ECO stage
    (``flow/tgl/eco.tcl``) narrows the skew to 55 ps at SS before any other
    swap. It takes the pair of pins that sets the skew and swaps the late
    pin's clock driver to a faster threshold voltage or the early pin's to a
    slower one, and keeps a swap only if the skew narrows, setup and hold stay
    above their floors and a slowed driver's loads stay within 55 ps of slew.
    A swap changes no wire. The routed skew differs from the clock stage's
    estimate by a few leaves at each end that the estimate cannot place: on
    the eighth pass the earliest register came 20.9 ps earlier than estimated
    and the latest 12.2 ps earlier (run record "Clock skew and setup on the
    routed layout"). On the tenth pass 10 swaps took the routed skew from
    69.2 to 59.7 ps, short of the 55 ps aim.

The arrivals that this gives at SS on placement parasitics, from the clock
stage of the eighth pass (run record "Eighth pass, to the GDS"), are
below. The free tree reaches the gates at a mean of 285 ps, a gate adds 38 ps
on average and the leaf buffers and wires below it 19 ps more, so the gated
registers arrive with the free ones.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - gate clock pins
     - 482
     - 254.4
     - 284.6
     - 331.5
   * - gate outputs
     - 482
     - 287.8
     - 322.6
     - 368.3
   * - free registers
     - 1,425
     - 317.2
     - 334.5
     - 354.4
   * - every register
     - 10,481
     - 317.2
     - 341.2
     - 368.7
   * - macro clock pins
     - 28
     - 314.4
     - 339.3
     - 352.0

The registers lie within 51.5 ps of each other and the macro pins within
54.3 ps of any register, against the 60 ps bound, and 36.0 and 32.1 ps at FF.
The tree holds 1,071 clock buffers (538 ``BUFx12``, 320 ``BUFx16f``, 185
``BUFx4`` delay buffers and 28 ``BUFx8`` at the macro pins) and no dummy
load. These are estimates, and the extracted layout of a full pass gives the
figures that count.

Hold
~~~~

Hold is repaired only where the clock is propagated: after the tree, with a
10 ps margin at the fast corner, and again after global routing on the routed
wires. The place stage repairs none, since an ideal clock shows none of the
tree's skew. Each stage's log gives the hold cells that it adds.

The data inputs' hold is repaired as if their data came 10 ps before the
budget. Each port budget is measured from the register whose clock arrives
nearest the mean when the SDC is read, and the ECO stage's clock swaps move
that register after the last repair that can add cells. On the eleventh pass
they moved it 9.5 ps earlier at FF, and five scan inputs missed hold in shift
at sign-off by up to 4.2 ps. The ECO stage reads the SDC again after its
clock swaps, so that it judges the budgets as sign-off does.

Most hold misses before repair are shift paths, from one flop's ``QN`` to the
next flop's ``SI`` with no logic between, and paths into the macros, which
need about 50 ps of hold at their inputs. A shift path between two clock
branches sees their skew and the derate on both branches below their common
point, so the scan chains take one clock branch at a time (see "Scan").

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
     - 917 ps (estimate)
     - 1,250 - 240 - 55 - 38, for the field select, the bypass, the
       subtract, the zero test and the test select.
   * - descriptor read
     - 972 ps (estimate)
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
  entry. An append's read of an entry waits while an earlier append to that
  entry is between its read and its write. A lane's read of that entry is
  served from the append instead, so it never sees the entry as it was
  before the append. The pool has one bypass (the lane takes an open
  append's head) and one further stall (appends to one bank are granted a
  cycle apart).
* Completion before lane. The completion intake writes the completing state
  at least one cycle before a lane can request the head. An append granted
  before the completion is therefore seen by the walk, and one granted after
  it finds the predecessor completing and counts it as satisfied.

Writing the models settled these further rules, which the RTL keeps:

* A reservation is counted against the free list from which the append takes
  its overflow entry.
* An append request that is still waiting for its grant when its head's walk
  ends finds the slot free and counts as satisfied, because the allocation
  margin keeps a slot with an unchecked name from being allocated again.
* Checks are made one task after another in the order of allocation, and no
  slot is allocated while an unchecked name equals it. The message model
  takes enqueues with predecessors at any time under these two rules, and
  deadlocks without the margin.
* The completion intake changes a slot to completing one cycle before a lane
  requests its head.
* A walk's decrements may still be on their way to the counter banks when its
  slot is freed and allocated again. They target the successors, not the slot.
* A read of a pool macro is not started in a cycle in which that macro is
  written, so no operation stalls between its read and its writes.

The models leave out part of the design. The message model has no credits,
launch queues, ready bitmap or replies, and it launches a ready task in a
single step. It runs a walk for every completing slot, which covers any
number of lanes. The pool pipeline model has one controller with its own
heads and overflow entries, a lane for each head, and no crossbar or counter
banks. In both models an entry holds one task ID instead of four, so a head
fills at its first append. Neither model covers reset, initialization or the
memory test, and these rest on the testbench alone.

Figures and where they are measured
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured by
   * - launch rate
     - one launch per cycle (100%)
     - ``+test=workload`` (``FIGURE launch_rate_pct``, over 4,000 cycles of
       a closed loop of enqueues without predecessors, each task completed 1
       to 8 cycles after its launch)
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
     - run records "Synthesis cell count and the choice of LANES" and "Second
       trial placement, with the completion slot decoded at the pins"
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
