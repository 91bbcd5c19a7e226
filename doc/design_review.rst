Kurnool-TGL design review
=========================

The plan was reviewed before any design work by reading it against the
requirements of the block and working concrete cases through it step by step.
The review recomputed the budgets and the floorplan sizes and kept only faults
that could be shown with a failing case. Rows R1 to R13 come from the first
review. Rows V1 to V3 come from a third review of the changed plan after the
RTL freeze, which worked cases through the head forward, the lane loading,
the outline, the power grid and the memory test, and found no high or medium
fault. Rows S1 to S4 come from a second review of the plan after its
dependency and launch rules had changed. Every one of these faults has been
fixed in the specification or the plan as stated.

Rows C1 to C8 come from a fourth review, of the changed clock plan toward
release 1.1 (the plan's "Clocking" section and the clock stage that builds
it), which worked cases through the gated branches, the macro clock pins, the
shift and memory-test modes and hold at FF on the trial databases of the run
record "Clock tree by design". It found that copying a gate keeps its
function in every mode (every gate's test enable is ``scan_en``, and none
takes ``bist_mode``), that no macro pin can hang below a gate, and that the
350 ps and 60 ps bounds hold as derived. Row C9 was found by the sign-off
workload on the eighth pass. C1, C2, C6, C8 and C9 are fixed, and the others
are open.

Rows D1 to D12 come from the design work. D1 was seen in the testbench, D2 and
D11 were found by reasoning over the pool controller, D3 to D10 come from the
flow runs, whose run records are named by title, and D12 from the mutant
check. D1 is accepted and stated in the interface, D2, D4, D7, D8, D9 and D11
are fixed, D10 is fixed in synthesis and the RTL, and the others are open.

Rows L1 to L6 come from cases run on the RTL of release 1.1 with the
testbench's macro models, and from its shift-mode constraints. All six are
fixed. Rows L7 to L12 come from a review of the plan as changed for them (four
lanes, the completion intake's pauses, the pool's head port, the queue take and
the refill), which worked cases through the plan and confirmed each on the RTL
with directed cases on a copy of the testbench that is not kept. L7 (its
first case), L9 and L12 are fixed in the RTL with cases in the testbench, L10
and L11 in the interface, and L8 lies outside the statement of the limit.

This table is the project's record of the results.

Runs named ``+test=...`` are runs of the testbench. The message model and the
pool pipeline model are the Murphi models run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Enqueue N names free slot P and gets slot X. The next enqueue N2 names
       X and gets P. Each append then finds the other task waiting, and the
       two tasks wait on each other for good.
     - high
     - At most one enqueue has appends outstanding. The next enqueue with
       predecessors waits until they are all granted, and no enqueue gets a
       slot that the outstanding one names.
     - ``+test=hazards`` (reused-slot sequence), message model
   * - R2
     - The overflow free list is empty and an append to a full head stalls
       inside the interlock. The predecessor completes, and its walk waits on
       that interlock for good while every entry is held by its own waiters.
     - high
     - Overflow entries are reserved when the enqueue is taken, so an append
       never waits for the free list (see S1).
     - ``+test=limits`` (pool exhausted under a pending root), message model,
       pool pipeline model
   * - R3
     - With no credits, a completion makes more priority-0 tasks ready than
       queue 0 holds. The counter banks stop, enqueues back up, the parent
       kernels never end and no credit comes back.
     - high
     - A counter bank never waits on a queue. A task that its queue cannot
       take sets its bit in the ready bitmap, and the refill scanner moves it
       later.
     - ``+test=backpressure``
   * - R4
     - The dispatcher returns credits while the block is still in reset or
       initialization. They are dropped and the count stays low for good.
     - high
     - The dispatcher's port resets with the block. The count resets to 16,
       and returns are counted from the first cycle after the synchronized
       reset.
     - ``+test=reset`` (credit returns during initialization)
   * - R5
     - Both completion lanes carry one slot in one cycle. Two walks run, every
       successor is decremented twice and the chain is freed twice.
     - medium
     - Lane 1 is dropped and counted as an error when it equals lane 0.
     - ``+test=errors``
   * - R6
     - A new task's descriptor waits in a bank's write buffer while launches
       from that bank take the port. The guard is removed, the task launches
       and reads the slot's previous descriptor.
     - high
     - The guard is removed only once the descriptor is in the macro itself.
     - ``+test=hazards`` (launches from one bank during an enqueue to it)
   * - R7
     - Appends for two tasks to one full head are granted in consecutive
       cycles. Both read the stale head, the second overwrites the first, and
       the first task is never launched.
     - high
     - The pool controller serializes read-modify-writes on one entry, and
       every read waits for an earlier append's last write.
     - pool pipeline model, ``+test=hazards`` (back-to-back appends to one
       full head)
   * - R8
     - With ``stat_ready`` registered, the reply register cannot know in time
       whether its beat was taken. Replies are lost or doubled, or leave at
       half rate and slow enqueues and launches.
     - high
     - ``stat_ready`` drives the reply register's load enable from the pin.
       ``enq_ready`` and ``comp_ready`` are registered with skid room.
     - ``+test=limits`` (``stat_ready`` held high), ``+test=random +seed=2
       +stall=1`` (random ``stat_ready``)
   * - R9
     - A completion that makes four successors ready launches them in cycles
       9 to 12, so a limit of 10 cycles has no single meaning.
     - medium
     - The limit applies to the first successor in walk order, if the
       completion makes it ready. Later successors follow as given in
       "Kurnool-TGL interface", section Launch order.
     - ``+test=latency``
   * - R10
     - M6 and M8 both run east to west, so an M8 strap meets the block's grid
       only over an M6 strap, and M6 never crosses the macros' M4 supply pins.
     - medium
     - M5 straps cross the macro pins, and M7 straps join M6 to M8.
     - sign-off IR-drop check
   * - R11
     - Two to five hold buffers on each of the 2,128 macro inputs, and more on
       scan shift paths, are missing from synthesis. A ``LANES`` choice made
       there overshoots 50,000 placed cells by 7,000 to 13,000.
     - medium
     - ``LANES`` is set from the cell count of a trial placement with hold
       repair.
     - trial placement run record
   * - R12
     - ``rst_n`` has no constraint, so the synchronizer's first stage is an
       unconstrained endpoint. ``scan_out`` and the memory-test outputs carry
       a 5 ns budget on a 1.25 ns clock outside shift.
     - medium
     - ``rst_n`` gets a set_max_delay of one period without a hold check.
       ``scan_out`` is false outside shift, and the memory-test outputs carry
       an 8-cycle multicycle path outside shift, justified by an assertion.
     - early sign-off run in CI, ``+test=bist`` (assertion)
   * - R13
     - With all pins on the west side at R0, back-to-back pairs face away
       from each other, and eight separate channels do not fit the width. The
       descriptor bus was put on M5 to M7, but M5 and M7 run north to south.
     - medium
     - Pairs stand face to face, MY west of the channel. The bus runs on M6
       over the macros.
     - CI floorplan check
   * - S1
     - Enqueues are held while slots or pool entries run out. The kernels
       blocked on them hold shader cores that the dispatcher needs, so no
       task finishes and the GPU deadlocks.
     - high
     - An enqueue is always taken and answered ``NO_SLOT`` or ``NO_POOL``.
       Pool entries are reserved at enqueue, so enqueue acceptance never
       depends on launch progress.
     - ``+test=limits``, ``+test=backpressure``, message model
   * - S2
     - A completion of a task launched before a reset arrives after it and
       completes the new task in the same slot, which then releases its
       successors early.
     - high
     - The dispatcher resets with the block and cancels its tasks. A stale
       completion that still arrives cannot be told from the new task's own,
       and the specification states this limit.
     - ``+test=reset`` (dispatcher that cancels its tasks)
   * - S3
     - The refill scanner stops at a ready task whose low-priority queue is
       full, and high-priority tasks behind it in the bitmap are not refilled.
     - medium
     - The scanner leaves a full queue's bit set and moves on. A refill wins
       its queue's write port over a newly ready task.
     - ``+test=backpressure`` (high-priority task behind a full low-priority
       queue)
   * - S4
     - Two completions in one cycle make two tasks of one priority ready in
       one cycle. The empty queue takes one, and the other reaches the port
       after the 10-cycle limit.
     - medium
     - An empty queue takes two ready tasks in one cycle, into its two head
       registers.
     - ``+test=latency`` (paired completions)
   * - V1
     - An enqueue names 8 launched predecessors in one pool bank, each with
       room in its head. The spacing rule blocks the bank's next grant in the
       append's data cycle, and its head write takes the port in the next, so
       the grants fall at t, t+3, ..., t+21 and not at one per 2 cycles as
       the plan said.
     - low
     - The plan now gives one append per 3 cycles within a bank.
     - no run checks the spacing
   * - V2
     - With every free slot in one counter bank, each plain enqueue needs a
       set and a guard subtract on that bank's one port, so at most one is
       taken every 2 cycles. Sets outrank guard subtracts, the guard credits
       run out, and ``task_ready`` then falls for every bank.
     - low
     - None. The rate of one plain enqueue a cycle holds while free slots
       spread over the four banks, and the interface states it so.
     - no run
   * - V3
     - A queue-3 head is stamped at T and launches stay disabled until
       T + 2^26 + 100 cycles (about 84 ms). The 26-bit wait wraps and reads
       100, so the head is not aged, and a queue-0 head goes first.
     - low
     - None. The interface states that ageing holds for waits below 2^26
       cycles.
     - no run
   * - C1
     - The chains are ordered by clock branch at the place stage, before the
       clock stage copies gates and adds leaf buffers. On a trial placement
       789 of 10,465 shift paths still join two branches, and about 2,100
       more join two copies of one gate or two leaves below one copy. The
       worst hold path before repair is such a path between flops 0.8 um
       apart (-36.7 ps at FF).
     - medium
     - Fixed in the clock stage. After the tree and before hold repair, each
       chain is reordered by the tree's leaf nets, keeping its flops, its two
       halves and the port buffers at ``scan_in`` and ``scan_out``. On the
       trial database the hold endpoints before repair fell from 1,142 to
       575 (run record "Clock tree by design").
     - the clock stage's count of hold endpoints before repair, and its hold
       cells
   * - C2
     - Every copy of a gate takes the enable of the gate it was copied from.
       One ``AO21x1`` drove 12 enables at about 425 ps of slew, and the
       copies' gating checks were the worst setup endpoints before repair
       (-190.2 ps) and still the worst after it (+10.2 ps against the 50 ps
       margin kept for routing).
     - medium
     - Fixed in the clock stage, which repairs slew and fanout after the tree
       and before timing repair.
     - the clock stage's report, sign-off timing
   * - C3
     - The builder builds one tree for the gates and one for the free
       registers, joined only at the clock port, so a path between a gated
       and a free register gets no common-path credit (0 ps, against 19.3 ps
       within one tree). The 5% derate's charge on such a path is its normal
       case, not its worst, and the timing budgets leave it out.
       ``advance_macro_clocks`` moves macro clock buffers onto the gates' tree.
     - medium
     - Open. The charge is in every slack that sign-off reports. One tree
       for both kinds of sink needs the builder to take them together, which
       it does not.
     - sign-off timing in every mode
   * - C4
     - Every balancing step reads the arrivals at SS. Two free registers are
       41 ps apart at FF, where the SS spread scaled to FF gives 27 ps.
     - medium
     - Open. The project's clock check holds the 60 ps bound at FF too.
     - ``make check-clock`` at FF
   * - C5
     - The trial ends at 51.5 ps of register skew and 54.3 ps between macro
       pins and registers on placement parasitics, 5.7 ps inside the 60 ps
       bound. Release 1.0's register skew grew by 38.1 ps from the clock
       stage's estimate to the extracted layout.
     - medium
     - Open. The eighth pass grew by 8.6 ps (register) and 7.8 ps (macro)
       to 60.1 and 62.1 ps. The ECO stage now swaps clock drivers' threshold
       voltages on the extracted layout toward 55 ps (plan, "Clocking", step
       10); on the eighth pass's routed database 13 swaps gave 54.1 and
       51.6 ps at SS (run record "Clock skew and setup on the routed
       layout"). On the ninth pass, with the same tree, the global router
       detoured two clock nets, eleven leaf buffers arrived 11 to 37 ps later
       than on the eighth pass, the routed skew was 88.9 ps, and the swaps
       stopped at 75.0 and 74.8 ps (run record "Ninth pass, one make
       signoff"). The global route stage now gives a detoured net's far
       loads a driver of their own and repairs in a session of its own
       (step 9); on the ninth pass's clock stage database its skew on the
       global route went from 85.5 to 68.6 ps (run record "Clock trials
       after the ninth pass"). On the tenth pass, the release 1.1 run, with
       ``BUFx8`` leaves, the global route read 78.0 ps and 63.1 ps after one
       copied driver, the routed layout 69.2 ps before the ECO stage's swaps,
       and 59.7 and 59.6 ps after them, 0.3 ps inside the bound (run record
       "Tenth pass, the release 1.1 run"). On the eleventh pass, with the
       four-lane RTL, the global route read 102.8 ps and 97.7 ps after three
       copied drivers, the routed layout 115.5 ps, and the swaps stopped at
       90.1 and 89.1 ps at SS, with the pool's new hold registers latest: a
       free-tree net that crosses the pool macros routes about 70 ps slower
       than the estimate that the clock stage balances (run record "Eleventh
       pass, the layout of the four-lane RTL"). A branch round the macros
       from an ancestor net, and the late leaf buffers taken back up to
       ``BUFx16f``, raised the skew at global route and stayed out of the
       flow (run record "Clock skew trials at global route"). On
       the twelfth pass the global route read 105.0 ps and 92.9 ps after two
       copied drivers, the routed layout 86.4 ps, and the swaps stopped at
       70.5 ps at SS (54.7 ps at FF), the pool's hold registers still latest
       behind a level-4 net that crosses two pool macros (run record
       "Twelfth pass"). The row is open, and the miss is listed in
       ``signoff/pending``.
     - ``make check-clock`` on the extracted layout of the ninth pass (fails),
       the tenth pass (passes), the eleventh pass (fails) and the twelfth
       pass (fails at SS)
   * - C6
     - A chain reorder as first written connected each chain's first scan
       input straight to its ``scan_in`` port and removed the port buffer,
       which five ports need to reach their chains.
     - medium
     - Fixed before it reached the flow. The reorder in the clock stage
       starts each chain at the net that feeds its first flop and moves only
       the pin in front of ``scan_out`` (row C1).
     - ``make check-chains``, sign-off structure
   * - C7
     - The slew split at 55 ps at SS leaves, by release 1.0's ratio of 45 ps at
       SS to 45.3 ps at TT after routing, about 5 ps under sign-off's 60 ps at
       TT.
     - low
     - Open. The split stands at 55 ps, since each split adds a stage. The
       tenth pass, the release 1.1 run, gave 38.0 ps at TT.
     - sign-off clocks on the tenth pass (passes)
   * - C8
     - The plan's structure did not match the clock stage: the stage gives
       482 gates, not 494, and the run record it cited was not yet written.
     - low
     - Fixed. The plan gives the clock stage's own figures from its run.
     - the clock stage's log
   * - C9
     - The chain reorder moved the first buffer after a chain's old last
       flop to the new last flop, and that buffer also fed a functional gate,
       so on the eighth pass ``u_tracker.accept_slot[6]`` drove a launch-queue
       input in place of ``u_launch.g_queue[3].u_queue.head[40]``. The
       workload then launched a task with 320 workgroups for 149.
     - high
     - Fixed in the clock stage (commit eb61e1e). Only the first pin on the
       scan output's own path, whose net feeds nothing else, moves.
     - the sign-off bench and workload on the next pass's final netlist
   * - C10
     - The ECO stage's clock swaps read the skew and the slowed drivers' slew
       at SS only. A slower clock driver has a larger slew at TT too, where
       sign-off bounds it at 60 ps, and the skew at FF is read only by the
       project's clock check afterwards. A faster leaf moves its registers'
       capture earlier, which the setup floor covers, and a slower one moves
       it later, which the hold floor at FF covers.
     - low
     - Open. On the eighth pass's routed database the six slowed drivers'
       loads saw at most 47.6 ps at SS, and the skews at FF were 46.1 and
       39.5 ps. On the ninth pass sign-off's clock slew was 44.8 ps at TT,
       and the skews at FF 72.7 and 68.1 ps, set by the same detoured nets
       as at SS. On the tenth pass, after 10 clock swaps, sign-off's clock
       slew was 38.0 ps at TT and the skews at FF 47.0 and 44.2 ps.
     - sign-off clocks (passes) and ``make check-clock`` at FF (fails) on the
       ninth pass; both pass on the tenth pass
   * - D1
     - A new task's descriptor waits in its bank's one-entry write buffer
       while launches keep the bank's port busy. The next enqueue to that
       bank waits behind the full buffer, so launch activity holds the
       enqueue port, for about 145 cycles in the testbench.
     - low
     - None. Every launch takes a credit, so the wait ends at the latest
       when the dispatcher stops returning credits and cannot deadlock the
       GPU. The interface states the hold.
     - ``+test=hazards`` (new tasks launched while launches keep their bank
       busy), which checks every descriptor but does not print the wait
   * - D2
     - An append to a task's head is in its read-modify-write when the task's
       completion is taken. The interlock holds the lane's head read until the
       write, so the first successor launched in cycle 11 (completion taken 3
       cycles after the append's enqueue).
     - medium
     - Fixed in the RTL. A lane's head read that meets an open append takes
       the append's entry as it is written, and appends to one pool bank are
       granted a cycle apart. The case now measures 9 and 10 cycles.
     - ``+test=latency`` (completion at offsets -2 to +8 from the append, with
       room in the head and with a full head) and the pool pipeline model
   * - D3
     - Synthesis gives 74,791 cells with two lanes and 82,328 with four, and
       the trial placement 81,938 instances, against about 50,000 planned.
       Most of the excess lies in the slot table, the free and ready bitmaps
       and the memory test's compare registers.
     - medium
     - ``LANES`` was 2, the nearest count, until row L1 set it to 4. A smaller
       slot table would halve the rate of appends to different heads. Open.
     - run record "Synthesis cell count and the choice of LANES"
   * - D4
     - The clock tree puts the 218 clock gates on an early branch (184 to
       250 ps of insertion) and their registers on a late one (up to 566 ps).
       The gates' enable checks fail setup (-89.0 ps) and hold (-33.8 ps at
       the fast corner), and hold repair stops.
     - high
     - Fixed in the clock stage. The gates are upsized and clustered closely,
       a late gate moves up the tree, an early one gets delay buffers until
       its registers meet the main tree's mean, and the RTL drives no gate
       enable from a late grant. The full pass met setup after the tree,
       with hold at -7.5 ps on one scan input, which the route stage mends.
     - run records "Clock tree with balanced gated branches" and "First
       full pass to GDS"
   * - D5
     - Deep clock-gate enables are left in the ingest unit, the dependency
       engine, the ready bitmap and the status registers (10 to 37 generic
       gate levels). Each gate's clock arrives 30 to 200 ps before its
       registers.
     - low
     - None. They met setup after the tree in both full passes. In the
       second, the ingest unit's main gate, clocked 250 ps before its
       registers, was the worst path before repair (-238.8 ps) and met after
       it. A shallow superset enable, as in the walker, is the fix if one
       fails.
     - run records "First full pass to GDS" and "Second full pass"
   * - D6
     - The macros' clock pins arrive up to 122 ps after the earliest
       register at the slow corner, over the project's own bound of 100 ps,
       although each pin is fed through its own buffer from the net above
       its leaf.
     - medium
     - Fixed in the clock stage, not yet through a full pass. The stage's
       timer had stopped following inserted buffers, so it balanced against
       arrivals up to 39 ps early. It now rebuilds the timing graph after
       each round, moves late macro clock buffers up the tree and delays
       early leaves. On the fifth pass's placement both skews fall to 70.8
       and 70.3 ps at SS (53.2 and 45.1 ps at FF), from 90.9 and 158.7 ps.
     - ``make check-clock``, run records "Clock tree for the clock slew limit",
       "Second full pass" and "Clock skew at the macro clock pins"
   * - D7
     - A completion accepted by the intake starts a walker lane and sets
       its fetch address in the same cycle, through about 44 cells. On the
       extracted layout this misses setup by 28.0 ps at SS.
     - medium
     - Fixed in the RTL. A lane loads its slot, address and walk state at
       assignment, and the slot-table check sets only its busy bit. On an
       ideal-clock synthesis the lane and queue endpoints fall from 19 to 22
       cells to 12 to 15.
     - sign-off slack check of the second full pass
   * - D8
     - Static IR drop reaches 11.04% on VDD and 9.60% on VSS at the launch
       queue macros, against 3%.
     - high
     - Fixed in the power grid. The drop was spread over the die (the
       median cell 6.1% below the supply), so M8 and M9 became a dense mesh
       and each bump pad lands on several straps (run record "Power grid for
       static IR drop").
     - sign-off ir check on the second pass: 1.56% on VDD, 2.06% on VSS
   * - D9
     - Some register clock pins see a clock slew of up to 221.8 ps at TT,
       worst in the dependency engine's gated branch, where the tree builder
       drew leaf nets of 120 um and more behind scattered registers.
     - medium
     - Fixed in the clock stage. Gates stand at
       their registers' centroid, and any clock net with a pin over 45 ps at
       SS is split into compact groups. After the tree of the second full
       pass the worst clock slew at a sink is 109.8 ps at SS (a queue macro's
       write clock), with 4 pins over 60 ps at SS.
     - sign-off clocks check of the second full pass, which finds every
       clock pin within 60 ps at TT
   * - D10
     - The sign-off comparison of the final netlist with the RTL finds 705
       of 2,924 registers whose next state differs, while gate simulation
       of the same netlist and its equivalence with the synthesized one
       pass.
     - high
     - Fixed in synthesis. The comparison pairs registers by instance name,
       synthesis had named every flop ``base_reg[index]``, and every flop
       drives only an unnamed QN net, so 7,610 flops found no partner and
       every cone through them differed. Each flop now takes its register's
       own name. The second pass's final netlist leaves 4 of 10,603
       registers whose next state differs (``operation`` bits 16 and 17 in
       counter banks 1 to 3). They are fed by the dependency unit's guard
       queue, whose entries stored the slot's low two bits although they
       always equal the bank number. Those flops have no reset, so synthesis
       tied the bits that are 1 to a constant, and the comparison found no
       partner for the 32 removed registers. The guard queue, the set queue
       and the task table's done report now store only the slot's row, and
       the bank number is wired in, so no constant register is left to
       remove. On the fifth pass's placement database the comparison
       proves every register's next state, clock and reset and all 2,156
       macro inputs equal to the RTL.
     - sign-off rtl check of the second full pass, and the rtl check on the
       fifth pass's placement (run record "Comparison with the RTL after
       the D10 change")
   * - D11
     - Two completions are taken in one cycle, their heads lie in one pool
       bank, and an append writes a head of that bank in cycle 2 or 3. The
       second lane's head read waits a cycle, and its first successor
       launches in cycle 11 (measured at offsets 3 and 4 between the
       append's enqueue and the pair).
     - medium
     - Fixed in the RTL. An append's head write yields to every lane head
       read of its bank and waits in its bank's hold register, which lane
       reads of the same head are served from. While it waits,
       ``comp_ready`` pauses, so the write is never forced (row L5). The
       pool pipeline model carries the rule.
     - ``+test=latency`` (the pair in one pool bank, 9 and 10 cycles), pool
       pipeline model
   * - D12
     - Two slot-table mutants survive every test (an entry's free write held
       off, and the free port's group line for group 11 held at 0). Both
       leave a slot completing instead of free. The slot table's outputs
       (launched, and waiting or launched) read the same for both states,
       allocation moves either to waiting, and a completion is accepted only
       from launched, so the completing state has no effect at the ports.
     - low
     - None. No test can see these mutants. The completing state and the free
       write are kept as they stand in the plan, and the mutants stay listed
       as survivors. A third survivor holds the completion queue's gate enable
       at 1, which only clocks the queue in idle cycles. Its enable register
       always equals "a queued completion is valid", and every write to the
       queue needs that, so a Yosys induction proof of the completion unit
       finds the mutant equal to the design (531 of 531 points, with the gate
       modelled as an enabled flop). The sign-off bench may not look inside
       the design, so the own check ``make idle-clocks`` holds every idle gate
       off and ``make idle-clocks-fault`` shows it failing on that mutant. The
       same check found the memory-test result gate open in every functional
       cycle, which is fixed. From the D11 change until its count was taken
       from the wrappers, the check itself failed on its fixed count of 219
       gates, since the pool gained a gate.
     - mutant check, ``make idle-clocks``
   * - L1
     - With two lanes, a closed loop (an enqueue without predecessors in
       every cycle, each task completed 1 to 8 cycles after its launch,
       credits returned at once) launches 3,020 tasks in 6,000 cycles
       (50.3%). A walk holds its lane at least 4 cycles, so 600 completions
       offered two a cycle take 1,185 cycles.
     - high
     - Fixed. ``LANES`` is 4. The loop launches one task per cycle, and the
       600 completions take 595 cycles.
     - ``+test=workload`` (closed loop, and the retirement case)
   * - L2
     - Walks that decrement one counter bank in every cycle leave a refill
       read of that bank no cycle, so 6 ready tasks wait in the ready bitmap
       while their queue is empty, and the launch port idles for 142 cycles
       (189 with four lanes and the walks spread over the banks).
     - medium
     - Fixed in the RTL. A refill read that has waited a cycle ranks below
       only a walk's first successor at the counter bank. No idle cycle
       remains.
     - ``+test=backpressure`` (40 ready tasks behind two walks launch in 40
       cycles)
   * - L3
     - 900 ready tasks drained from the ready bitmap take 928 cycles (920
       with mixed priorities): the scanner's first stage picks the next word
       from the pointer before the second stage moves it, and searches an
       emptied word once every 16 launches.
     - medium
     - Fixed in the RTL. The first stage stays on the word being searched
       with a bound past the bit being taken.
     - ``+test=backpressure`` (900 launches in 900 cycles, one priority and
       mixed)
   * - L4
     - Two completions in one cycle whose first successors share a counter
       bank: the later one is ready in the same cycle as the other list's
       second successor, and a queue that is not empty takes one task a
       cycle in bank order, so the first successor is parked in the bitmap
       and launches in cycle 16 (13 of 300 random pairs).
     - high
     - Fixed in the RTL. The counter banks mark a walk's first successor, a
       queue takes marked first successors first, and a queue whose macro is
       empty and that holds at most one task takes two.
     - ``+test=latency`` (the case, a 300-pair sweep, later successors beside
       a task ready on its own)
   * - L5
     - With four lanes, two walks whose heads share a pool bank take their
       head reads in cycles 1 and 2, and a pair taken in cycle 0 in the same
       bank reads in cycles 3 and 4, so its successors launch in cycles 10
       and 11. A forced append write could push such reads a cycle too.
     - high
     - Fixed in the RTL. Head reads of lanes loaded from the pins go first,
       ``comp_ready`` pauses a cycle after a pair in one pool bank and while
       a head write waits, and each bank holds its own waiting write.
     - ``+test=latency`` (a pair behind two walks), pool pipeline model
   * - L6
     - The shift constraints hold ``scan_en`` at 1 on the port. The constant
       reaches every clock gate's test enable, OpenSTA disables the gates'
       clock arcs, and 11,123 endpoints of the registers behind gates have
       no shift check.
     - high
     - Fixed in the constraints. Shift holds ``scan_en`` on the scan
       flip-flops' SE pins alone, and sign-off times every shift path. The
       flow repairs the data inputs' hold with 10 ps in hand, since the port
       budgets' reference register moves with the ECO stage's clock swaps. On
       the eleventh pass, without that margin, hold in shift at FF missed by
       4.2 ps on five scan inputs. On the twelfth pass shift hold is +5.3 ps
       at FF, +12.3 ps at TT and +19.2 ps at SS.
     - sign-off timing in shift mode
   * - L7
     - Four lanes: a pair in cycle 0 and a third completion in cycle 1 whose
       first successors share a counter bank are decremented one a cycle in
       round-robin lane order, and one launches in cycle 11. Two pairs in
       cycles 0 and 1 with all four first successors in one counter bank
       launch the last in cycle 12.
     - high
     - Fixed for the first case. Each completion carries a take stamp, and
       first successors meet at the counter bank and in the queue oldest
       first, so the three launch in cycles 9, 10 and 11, each by cycle 10
       of its own take. The interface and the plan state the limit for no
       more than n + 1 completions in any n consecutive cycles, which leaves
       the second case (two pairs) outside it.
     - ``+test=latency`` (the one-bank case, the pair and third completion
       in every ordered pair of counter banks at each priority, 60 random
       rounds, random bursts inside the rule)
   * - L8
     - Four lanes: two pairs of one priority in cycles 0 and 1, in four
       counter banks. The queue holds two tasks when the second pair's first
       successors arrive and takes one, and the other launches from the
       bitmap in cycle 15.
     - medium
     - Outside the statement of the limit (two pairs in consecutive cycles
       are n + 2 completions in 2 cycles). Not changed.
     - none in the repository
   * - L9
     - A walk with k successors holds its lane for at least 4 + k cycles, so
       four lanes retire at most 4 / (4 + k) completions per cycle: 0.818
       with one successor a list and 0.738 with two, measured with
       completions offered two a cycle. A closed loop whose tasks name
       predecessors cannot launch one task per cycle.
     - high
     - Fixed. A walk ends once its last successor is in the crossbar register,
       and a retire register per lane clears the head, returns the chain and
       frees the slot, at up to two frees per cycle. A walk of at most one
       successor holds its lane 3 cycles. 64 chains of 15 tasks launch their
       first 896 tasks in 896 cycles (1,268 cycles for all 960 before). Two
       lanes still retire at most 2/3 completions per cycle (71.2% in the
       closed loop), so the plan offers only four.
     - ``+test=workload`` (chains)
   * - L10
     - The interface gave the 10 cycles without the plan's free lane. With
       four lanes busy on long walks, a completion waits in the completion
       queue and its successor launches in cycle 32.
     - medium
     - Fixed in the interface, which now excludes a waiting completion.
     - none (a statement)
   * - L11
     - The interface said that with every completion in one pool bank the
       port takes one pair every two cycles. With one successor a list each
       walk also clears its head on that port, and 0.295 pairs a cycle are
       taken.
     - low
     - Fixed in the interface: at most one pair every two cycles.
     - none (a statement)
   * - L12
     - A closed loop in which a quarter of the enqueues name the last
       launched task launches 0.518 tasks per cycle, and 0.294 with half of
       them, because ingest holds one enqueue with predecessors at a time
       (plan, "One outstanding enqueue").
     - medium
     - Fixed. Ingest takes enqueues with predecessors in every cycle. A check
       queue of three tasks feeds the dependency engine, which checks one
       task after another, the queue head's count is set while the engine
       checks the task before it, the subtract moves to a finish pipeline,
       and the allocator keeps a slot with an unchecked name (the message
       model deadlocks without that margin) and skips a task-table bank whose
       write buffer is full. With one enqueue in four or one in two naming a
       running task, 5,999 launches in 6,000 cycles each, the one cycle
       without a launch having no launchable task, and ``enq_ready`` high
       throughout (seed 1). With every enqueue naming one, 4,520 launches in
       6,000 cycles (75.3%), since the engine makes one check a cycle at
       best.
     - ``+test=workload`` (named loop)

Weaknesses without a failing case
---------------------------------

These were found in the third review and in the work on the second pass, and
none has been shown to fail:

* The IR-drop figure rests on the bump lattice's offset from the block, which
  the plan does not fix. At another offset a register file could lie about
  64 um from its nearest bump of a net instead of about 40 um.
* ``stat_ready`` ends at the enable of the status output register's clock
  gate, so its input budget shrinks by as much as that gate's clock arrives
  before its registers.
* The interface says that reset ends two cycles after ``rst_n`` rises, while
  the plan allows three when the synchronizer misses a sample.
* Reset clears the valid and control bits, not every flip-flop, although the
  interface's wording can be read that way.
* The synthesis script's cell count reports 1 for a pattern that matches no
  cell, because it counts Yosys's warning line.
* The four macro models repeat their bad-bit planting code.
* The timer of a session stops following buffers added by ``insert_buffer``
  after some calls (run record "Clock skew at the macro clock pins"). The
  clock stage now rebuilds the timing graph after each round. The global
  route stage's scan-input hold cells are added by the same command, and
  the place stage's test input trees by direct database edits, and neither
  is checked for it, although every later stage reads its database afresh.
* On the fourth and fifth passes one net of 64 to 76 loads, driven by a
  buffer from the place stage's repair, routed a few picoseconds over the
  320 ps slew limit although global routing estimated it under 260 ps. A
  fanout limit and an upsizing of such buffers at global routing both failed
  (run records "Fanout limit at global routing" and "Sixth full pass"). The
  global-route repair now targets 220 ps, and the sixth pass routed with no
  pin over the limit (worst 277.5 ps at SS), but the estimate's error on such
  nets is still not bounded by any check before detailed routing.
* On the sixth pass the sign-off routing check found one M4 spacing and
  end-of-line marker between a signal net and the M4 pad of a VDD via stack
  from an M5 strap to a row's rail, where the detailed router had reported
  none in its last iteration. The router's own checker finds the marker on
  the database that the route stage wrote (run record "Sixth full pass"), so
  the router's last count can miss a marker, and no stage of the flow checks
  the routed database on its own before sign-off. The seventh pass routed
  with no marker, but why the count and the checker differ is not traced,
  and no repair stage exists.
* The project's clock check read 108.9 ps of register skew at SS on the
  sixth pass's extracted layout, against 70.8 ps at the clock stage on
  placement parasitics, and 96.6 ps on the seventh pass, 3.4 ps inside its
  bound. The routed arrivals follow the estimate within about 7 ps except
  behind a few inner nets of gated trees whose loads are all buffers, which
  the clock stage's split step never looks at; one such net of the
  memory-test capture tree routed at 226.6 ps of slew against 93.6 ps
  estimated on the sixth pass (run record "Clock skew on the routed
  layout"). No fix is in the flow yet, so the margin to the bound is small.
* Taking out the synthesis buffers before placement left a constant net
  with the name of the ``scan_out[0]`` port, and the seventh pass's first
  netlist drove that port from two nets; the scan-shift check failed on it.
  The ECO stage now renames such nets, but the place stage still makes them.
* During global placement the unbuffered ``scan_en`` net gives a worst slack
  of about -50 ns, so the placer's timing weights of all other nets come out
  nearly flat. Holding the test inputs at 0 while placing gave a worse place
  stage in its one trial (run record "Global placement time"), so the flow
  still places this way.
* ``limit_slvt`` in the flow's library passed both corners' cells to
  ``replace_cell``, which takes one, so it would have stopped the flow if the
  SLVT share had ever risen above 25%. It now takes the first cell. Called
  with a 5% share on the fourth pass's placement, it moved 1,935 cells to LVT
  and left 3,608 SLVT cells of 79,317 instances.
