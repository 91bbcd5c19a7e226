Kurnool-TGL interface
=====================

Kurnool-TGL takes task enqueues and register accesses on the enqueue port,
answers each of them on the status port, takes task completions on the
completion port and sends ready tasks to the workgroup dispatcher on the
launch port. Every port is synchronous to ``clk`` and is sampled on its rising
edge. This page gives what you see at the ports and in the registers, fully
enough to build a testbench from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - clock, 800 MHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low, asynchronous at the pin
   * - ``enq_valid``
     - in
     - 1
     - west
     - a packet is on ``enq_data``
   * - ``enq_ready``
     - out
     - 1
     - west
     - the block takes a packet in this cycle (registered)
   * - ``enq_data``
     - in
     - 256
     - west
     - packet, see below
   * - ``stat_valid``
     - out
     - 1
     - west
     - a reply is on ``stat_data``
   * - ``stat_ready``
     - in
     - 1
     - west
     - the receiver takes the reply in this cycle
   * - ``stat_data``
     - out
     - 64
     - west
     - reply, see below
   * - ``launch_valid``
     - out
     - 1
     - east
     - a task is launched in this cycle
   * - ``launch_task``
     - out
     - 10
     - east
     - slot of the launched task
   * - ``launch_wgs``
     - out
     - 10
     - east
     - workgroup count of the launched task
   * - ``launch_desc``
     - out
     - 128
     - east
     - descriptor of the launched task
   * - ``credit_return``
     - in
     - 1
     - east
     - the dispatcher frees one buffer entry
   * - ``comp_valid``
     - in
     - 2
     - east
     - completion on lane 0 (bit 0) and lane 1 (bit 1)
   * - ``comp_task``
     - in
     - 20
     - east
     - completed slots, lane 0 in bits 9:0, lane 1 in bits 19:10
   * - ``comp_ready``
     - out
     - 1
     - east
     - the block takes both lanes in this cycle (registered)
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs
   * - ``bist_mode``
     - in
     - 1
     - south
     - memory test mode, static
   * - ``bist_done``
     - out
     - 1
     - south
     - the memory test session has ended
   * - ``bist_fail``
     - out
     - 1
     - south
     - some macro failed, sticky
   * - ``bist_fail_macro``
     - out
     - 5
     - south
     - lowest failing macro index

Handshakes
----------

The enqueue, status and completion ports use valid and ready. A transfer
takes place in every cycle in which valid and ready are both high at the
pins. A sender must hold valid and its data until the transfer. The block's
``enq_ready`` and ``comp_ready`` come from flip-flops, and the block keeps room
for the beats that arrive in the cycle after it lowers them, so a sender may
look at ready as late as it likes. ``stat_ready`` is taken straight from the
pin, so a reply can leave in every cycle.

The launch port has no ready. The block launches only while it holds a credit.
The credit count resets to 16 (``CREDITS``), a launch takes one credit, and each
cycle with ``credit_return`` high gives one back. A launch and a return in the
same cycle leave the count unchanged. The dispatcher must never return more
credits than it has taken.

Packets
-------

Every packet is a single beat of 256 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 127:0
     - ``descriptor``
     - enqueue: the task descriptor, sent unchanged on ``launch_desc``
   * - 63:0
     - ``write_data``
     - register write: bits 31:0 are written
   * - 71:64
     - ``address``
     - register read and write: register address
   * - 207:128
     - ``pred``
     - enqueue: predecessor slots, predecessor *i* in bits 128+10i+9:128+10i
   * - 211:208
     - ``npred``
     - enqueue: number of valid predecessors, 0 to 8, taken from predecessor 0 up
   * - 213:212
     - ``priority``
     - enqueue: 0 is the highest
   * - 223:214
     - ``wgs``
     - enqueue: workgroup count, sent on ``launch_wgs``
   * - 239:224
     - ``tag``
     - echoed in the reply
   * - 243:240
     - ``opcode``
     - 1 enqueue, 2 register write, 3 register read
   * - 255:244
     - reserved
     - ignored

Replies
-------

Every packet gets exactly one reply, and replies leave in packet order. When
every earlier packet has been answered by its beat, a reply is on the status
port 4 cycles after its packet's beat (the beat's cycle is cycle 0), unless
the block holds that packet or an earlier enqueue, as described below. A
reset discards the replies that have not left, and the packets that they
answer may or may not have taken effect.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 15:0
     - ``tag``
     - the packet's tag
   * - 19:16
     - ``opcode``
     - the packet's opcode
   * - 23:20
     - ``status``
     - see below
   * - 33:24
     - ``slot``
     - enqueue with status 0: the allocated slot, otherwise 0
   * - 63:34
     - zero
     -

A register read reply with status 0 carries the register value in place of
the zero field and the slot: bits 63:32 hold it, and bits 31:24 are zero.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Cause
   * - 0
     - ``OK``
     - done
   * - 1
     - ``BAD_OPCODE``
     - opcode other than 1, 2 or 3
   * - 2
     - ``BAD_NPRED``
     - enqueue with ``npred`` above 8
   * - 3
     - ``NO_SLOT``
     - enqueue while ``FREE_SLOTS`` is 0
   * - 4
     - ``NO_POOL``
     - enqueue while ``FREE_POOL`` is below ``npred``
   * - 5
     - ``BAD_ADDRESS``
     - register address not in the table, or a write to a read-only register

When more than one status applies to a packet, the lowest number is given,
so ``BAD_OPCODE`` comes first, then ``BAD_NPRED``, ``NO_SLOT`` and ``NO_POOL``.
A packet with a status other than 0 changes nothing but the error count
``PACKET_ERRORS``.

An enqueue is never held back for lack of a slot or of pool entries. It is
taken and answered with ``NO_SLOT`` or ``NO_POOL``, and the sender tries again
later, because a kernel that blocks on an enqueue can hold a shader core that
the dispatcher needs. ``NO_SLOT`` is given only while ``FREE_SLOTS`` is 0.
While slots are free but the block has not yet found one, it holds the
enqueue for a few cycles instead. An enqueue with predecessors is judged
against ``FREE_POOL`` after any wait behind an earlier enqueue with
predecessors.

An enqueue without predecessors is taken every cycle while the free slots
spread over the four counter banks. Each one needs a set and a guard subtract
on its slot's counter bank, so while every free slot lies in one bank, at most
one is taken every 2 cycles, and ``enq_ready`` can fall for a few cycles when
that bank's guard subtracts fall behind (review row V2).

An enqueue with predecessors is taken in the same way while the dependency
unit keeps up with the names. It checks one name a cycle at best and holds up
to three tasks waiting for their checks, and an append waits while lane reads
take the predecessor's pool bank. When the names arrive faster than that,
``enq_ready`` falls until the check queue has room.

Launch activity can hold the enqueue port in one case. A descriptor waits in
a write buffer of one entry per task-table bank while launches from that bank
take the bank's port. While the buffer is full, the next enqueue to that bank
is held, and ``enq_ready`` can stay low for as long as launches keep the bank
busy. Every launch takes a credit, so the
hold ends at the latest when the dispatcher stops returning credits.

Registers
---------

Registers are 32 bits wide. Counters wrap.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x7467_6C01
     - block identifier and version
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - bit 0 ``launch_enable``: while 0, no task is launched; other bits read 0
   * - 0x02
     - ``AGE_LIMIT``
     - RW
     - 0x0000_1000
     - bits 25:0: a queue head that has waited longer than this many cycles is
       launched ahead of every other priority; 0 turns ageing off; bits 31:26
       read 0
   * - 0x03
     - ``FREE_SLOTS``
     - RO
     - 1024
     - slots in the free state
   * - 0x04
     - ``FREE_POOL``
     - RO
     - 1024
     - overflow entries that are free and not reserved
   * - 0x05
     - ``CREDITS``
     - RO
     - 16
     - credits held
   * - 0x06
     - ``COMPLETION_ERRORS``
     - RW
     - 0
     - completions dropped; a write clears it, and errors in the write's own
       cycle are still counted
   * - 0x07
     - ``PACKET_ERRORS``
     - RW
     - 0
     - packets answered with a status other than 0; a write clears it
   * - 0x08
     - ``LAUNCHES``
     - RO
     - 0
     - tasks launched
   * - 0x09
     - ``ENQUEUES``
     - RO
     - 0
     - tasks enqueued with status 0

A read returns the value after every earlier packet has taken effect on the
register. ``FREE_SLOTS``, ``FREE_POOL``, ``CREDITS``, ``COMPLETION_ERRORS`` and
``LAUNCHES`` also move with completions and launches, so their value is exact
only while those ports are idle.

``FREE_POOL`` counts the overflow entries that are neither in a successor list
nor reserved. A list of k successors holds floor((k-1)/4) overflow entries,
and none when it is empty. An enqueue taken with status 0 reserves ``npred``
entries at once. An append to a full head uses one of them. An append to a head
with room returns its entry once it has read the head, and an append whose
predecessor is already done returns it when it is checked. A list's entries return when the walk of its task ends. While no
enqueue has appends outstanding and no walk is in progress, ``FREE_POOL`` is
therefore 1024 less floor((k-1)/4) summed over every list not yet walked.

Task life
---------

A slot is free, waiting, launched or completing.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Event
   * - free
     - waiting
     - an enqueue is allocated the slot
   * - waiting
     - launched
     - the task leaves on the launch port
   * - launched
     - completing
     - its completion is taken
   * - completing
     - free
     - the walk of its successor list has ended

An enqueue names up to ``npred`` predecessor slots. Each named slot that is
waiting or launched when the block checks it becomes a real predecessor: the
new task is launched only after that predecessor's completion has been taken.
A named slot that is free or completing, or that is the new task's own slot,
is taken as already done. A predecessor named twice counts twice and is
satisfied by its one completion. The block checks each name at some point
after the enqueue is taken and before the next enqueue with predecessors is
allocated a slot, and, while no walk is in progress and no task is launched,
at most 23 cycles after the enqueue's reply reaches the status port. A task
that the sender sees launched, or whose completion it has sent, before it
sends the enqueue is therefore never a real predecessor if its slot has since
been freed, but it may be one if the slot has been reused by a task that is
still waiting or running. Senders that want exact events must not name a slot
after they have seen its completion taken.

A task is launched exactly once, after all of its real predecessors have
completed, and carries the descriptor, workgroup count and slot of its own
enqueue.

Launch order
------------

Ready tasks wait in four queues, one per priority. Among queue heads, one
whose age exceeds ``AGE_LIMIT`` cycles goes first (the oldest of them, and
of equally old heads the one of higher priority), and otherwise the highest
priority goes first. Within one priority, tasks leave in
the order in which they entered the queue. A task that became ready while its
queue could not take it waits in the ready bitmap and enters the queue later,
with a new age, so tasks that became ready after it may leave before it.
A head's age is counted in 26 bits, so ageing holds for waits below 2^26
cycles (about 84 ms at 800 MHz); a longer wait reads as its remainder
(review row V3).
No other order is promised, and the testbench must accept any order that
keeps these rules.

The block can launch one task per cycle while it has credits. With every
queue empty, credits held, ``launch_enable`` set, no completion waiting in the
completion queue and no more than n + 1 completions taken in any n consecutive
cycles, a completion raises
``launch_valid`` for its first successor in walk order, if it makes that one
ready, by cycle 10 (the taking cycle is cycle 0). The walk order within a
list is free. While nothing else uses the walk's pool and counter banks and
no other task is launched, the successor k places further on in walk order
follows k cycles later, except that a list of 4n + 1 successors leaves one
cycle without a launch after the first. A task of the same priority that
becomes ready on its own in the cycle of a later successor enters the queue
beside it while the queue holds at most one task, in counter-bank order, and
the successors behind them follow one cycle later. If the queue holds more,
one of the two waits in the ready bitmap and enters when there is room. When two completions are taken in one
cycle, on the two lanes, the first successor of each in walk order is
launched by cycle 10, unless tasks of higher priority that the other
completion makes ready go first.

The limit also holds while an append is in its read-modify-write on the
completed task's head, because the walk takes the head from the append. It
holds for two completions taken in one cycle whose heads lie in one pool bank
while an append writes a head of that bank, because the append's write waits
for every head read of the bank.

Completions
-----------

A completion is accepted for a slot in the launched state, and moves it to
completing. A completion is dropped, and ``COMPLETION_ERRORS`` counts one, when
its slot is free, waiting or completing. When both lanes carry the same slot in
one cycle, lane 1 is dropped and counted as an error, and lane 0 is judged as
above. Lane 0 is taken before lane 1 in the same cycle. A dropped completion
that finds no free lane waits in the completion queue until its turn, so it
counts against ``comp_ready`` like an accepted one, and many errors in a row
can lower ``comp_ready`` sooner.

``comp_ready`` is also low for one cycle after a cycle in which two
completions whose slots share ``slot[1:0]`` were taken, and in the cycle after
any cycle in which an append's head write waits for the successor pool. A
completion offered while ``comp_ready`` is low is taken later, and its
latency counts from its own take. With every completion of one cycle in one
pool bank, the port takes at most one pair every two cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Meeting
     - Outcome
     - Checked by
   * - An append and a walk on one predecessor's list
     - An append checked before the completion is taken is seen by the walk,
       and the new task is decremented by it. An append checked after it finds
       the predecessor completing and counts as satisfied. Either way the new
       task is launched once.
     - ``+test=hazards`` (completion 2 cycles before to 8 after an enqueue that
       names the task), ``+test=latency`` (an append in flight on the completed
       task's head)
   * - Two appends to one head
     - Both are kept. Their order within the list is free.
     - ``+test=hazards`` (appends to a full head, and two appends in
       consecutive cycles)
   * - Two completions for one slot
     - In one cycle, lane 1 is dropped. In different cycles, the first is taken
       and every later one finds the slot completing or free and is dropped,
       unless the slot has meanwhile been launched again.
     - ``+test=errors``, ``+test=hazards`` (one slot on both lanes)
   * - An enqueue naming a slot that completes or is freed meanwhile
     - The name is judged when it is checked, as described under Task life.
     - ``+test=hazards`` (reused slot, two enqueues naming each other's slots),
       ``+test=random +seed=1``
   * - Counter decrements to one task in consecutive cycles
     - Every decrement counts. The task becomes ready exactly once.
     - ``+test=hazards`` (consecutive decrements)
   * - A descriptor write and a launch read in one task-table bank
     - The read goes first. A new task is never launched before its own
       descriptor is in the table. While the bank's write buffer is full, the
       next enqueue to that bank is held, as described under Replies.
     - ``+test=hazards`` (launches and enqueues on one task-table bank)
   * - A ready task meeting a full queue
     - The task waits in the ready bitmap and enters its queue when there is
       room, with a new age. It does not hold back tasks of other priorities,
       and walks on its counter bank do not hold it back.
     - ``+test=backpressure`` (also 40 ready tasks behind two walks on their
       counter bank, and 900 tasks launched from the bitmap in 900 cycles)
   * - A credit return in the cycle of a launch
     - The count is unchanged.
     - ``+test=workload``
   * - A register write and a later read
     - The read returns the written value.
     - ``+test=status``
   * - An enqueue and a ``FREE_SLOTS`` read behind it
     - The read counts the enqueue's slot as taken.
     - ``+test=status``
   * - Two completions for different slots in one cycle
     - Both are taken, lane 0 before lane 1, and the first successor of each is
       launched as given under Launch order, also when both heads lie in one
       pool bank and an append writes in that bank.
     - ``+test=latency`` (paired completions, and the pair in one pool bank)
   * - A dropped completion on one lane beside a good one on the other
     - The good one is taken as if it came alone, and the dropped one counts
       one error.
     - ``+test=errors``
   * - Queued completions, accepted and dropped, meeting free lanes
     - Each accepted one starts a walk and each dropped one counts one error,
       also when two leave the queue in one cycle.
     - ``+test=errors`` (six completions queued behind a long walk on every
       lane)
   * - Decrements from two lanes to one counter in one cycle
     - Both count, in either order, and the task becomes ready exactly once.
     - ``+test=hazards`` (consecutive decrements from both lanes)
   * - A walk's decrement and the enqueue's own subtract on one counter
     - Both count, in either order, and the task becomes ready exactly once,
       after its descriptor is in the task table.
     - ``+test=hazards`` (completion 2 cycles before to 8 after an enqueue that
       names the task)
   * - A predecessor named twice in one enqueue
     - It counts twice, and its one completion satisfies both.
     - ``+test=random +seed=1``, ``+test=random +seed=2 +stall=1``
   * - Two tasks of one priority ready in one cycle
     - Both enter the queue while it holds at most one task and its macro is
       empty, and otherwise one waits in the ready bitmap. A walk's first
       successor goes ahead. Their order is otherwise free.
     - ``+test=latency`` (later successors beside a task ready on its own)
       checks their latency, not their order
   * - A task leaving the ready bitmap and a newly ready task, for one queue in
       one cycle
     - Both are kept, and their order is free.
     - ``+test=backpressure`` exercises it, and no run checks an order
   * - A walk's chain return and an append that takes an overflow entry, in one
       cycle
     - Both take effect. ``FREE_POOL`` is exact again once the walk has ended
       and the append is written.
     - ``+test=hazards`` (chain return and a full-head append 0 to 8 cycles
       apart)
   * - A write that clears ``launch_enable`` and a launch in flight
     - A task can still be launched in the 3 cycles after the write's reply.
       From the fourth cycle after the reply none is launched.
     - ``+test=status``, ``+test=hazards``, ``+test=workload``,
       ``+test=random``
   * - A write to ``COMPLETION_ERRORS`` and a dropped completion in one cycle
     - The error is counted after the clear.
     - ``+test=status``
   * - ``credit_return`` during reset or initialization
     - A return in reset is lost, and a return in initialization is counted.
     - ``+test=reset``
   * - A reset in the cycle of a transfer
     - The transfer may or may not take effect, and its reply is not sent.
     - ``+test=reset``
   * - Two aged queue heads with equal waits
     - The higher priority (lower number) goes first.
     - ``+test=status`` (ageing)
   * - A completion in the cycle in which its task's ``launch_valid`` is at the
       pins
     - The slot turned launched at the arbiter's grant two cycles earlier, so
       the completion is accepted. A dispatcher that keeps the rules never
       sends it.
     - no run

Reset
-----

``rst_n`` may change at any time, since it passes a two-stage synchronizer.
The logic enters reset two cycles after ``rst_n`` falls and leaves it two
cycles after ``rst_n`` rises. Every flip-flop has a synchronous reset. Hold
``rst_n`` low for at least 4 cycles of ``clk``, so that every register sees at
least two reset edges. Then the block initializes its successor pool, which
takes 260 cycles. During reset and initialization ``enq_ready`` and
``comp_ready`` are low, ``stat_valid`` and ``launch_valid`` are low, and the
block accepts nothing. ``credit_return`` is counted from the first cycle after
the synchronized reset ends, initialization included.

The port registers take their reset values at the third rising edge of
``clk`` that samples ``rst_n`` low (two synchronizer stages, then the
registers' own synchronous reset). Before that edge, at power-up, every output
is undefined, so you must not judge the ports until then.

A reset returns every slot to free and the credit count to 16. The
dispatcher's port must be reset with the block: the dispatcher cancels every
task that it received before the reset, or discards their completions. A
completion of such a task that still arrives is judged against the slot's new
state like any other, and the block cannot tell it from the new task's own.

Memory test
-----------

With ``bist_mode`` high from before reset ends, the block runs one memory test
session on all 20 macros, starting when the synchronized reset ends.
``bist_done`` rises when the session ends and stays high until reset.
``bist_fail`` is sticky. ``bist_fail_macro`` holds the lowest failing macro
index, and is 0 when nothing failed. ``bist_fail`` and ``bist_fail_macro`` are
stable at least 8 cycles before ``bist_done`` rises, and each output changes at
most once in a session. In memory test mode the enqueue and completion ports
are never ready and no task is launched. Outside memory test mode
``bist_done``, ``bist_fail`` and ``bist_fail_macro`` stay 0.

.. list-table::
   :header-rows: 1

   * - Index
     - Macro
   * - 0 to 3
     - task table banks 0 to 3 (256x128)
   * - 4, 5
     - pool bank 0 head, overflow (256x64)
   * - 6, 7
     - pool bank 1 head, overflow
   * - 8, 9
     - pool bank 2 head, overflow
   * - 10, 11
     - pool bank 3 head, overflow
   * - 12 to 15
     - counter banks 0 to 3 (64x64)
   * - 16 to 19
     - launch queues 0 to 3 (32x46)

Scan
----

``scan_en`` high shifts the 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. The
RTL holds ``scan_out`` at 0, and the chains are stitched in the layout.
