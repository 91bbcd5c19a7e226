Launch rate, refill and wake-up cases on the release 1.1 RTL
=============================================================

Six cases showed that the RTL of release 1.1 (commit 00e23cf, two lanes)
missed the requirements' sustained launch rate and, in some inputs, the
10-cycle wake-up latency, and that its shift constraints left most shift
paths untimed (review rows L1 to L6). Each case became a check in the
testbench, was seen to fail on that RTL, and passes on the repaired RTL with
four lanes. The testbench runs were built with Verilator from the bench files
in ``design.json``, with the behavioural macro models.

Causes
------

A walk holds its lane from its assignment until the cycle after its free
grant, at least 4 cycles even for an empty list, and the completion intake
gives completions only to idle lanes, so two lanes retire at most one
completion every two cycles. Four lanes retire one per cycle.

The refill's counter read ranked last at the counter bank's port, so a walk
that decremented the bank in every cycle left it no cycle. A refill read that
has waited a cycle now ranks below only a walk's first successor.

The refill scanner's first stage picked the next bitmap word from the pointer
as it stood before the second stage moved it, so the second stage searched an
emptied word once every 16 launches. The first stage now stays on the word
being searched with a bound past the bit being taken.

A queue that was not empty took one newly ready task a cycle in fixed source
order, so a first successor that had lost its counter bank by a cycle could be
parked in the bitmap behind the other list's second successor. First
successors are now marked and go first, and a queue whose macro is empty and
that holds at most one task takes two.

With four lanes, two walks' head reads in one pool bank could push a pair's
reads to its cycles 3 and 4. Head reads of lanes loaded from the pins now go
first, ``comp_ready`` pauses a cycle after a pair in one pool bank and while an
append's head write waits, and each pool bank keeps its own waiting write.

The shift constraints held ``scan_en`` on the port, and OpenSTA then disabled
every clock gate's clock arc. Shift now holds it on the scan flip-flops' SE
pins alone.

Results
-------

"Before" is the RTL of commit 00e23cf with the new checks, "after" the RTL of
the eleventh pass.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Before
     - After
   * - closed loop, 4,000 cycles after 2,500 of warm-up
     - ``+test=workload``, ``FIGURE launch_rate_pct``
     - 50.0% (2,000 launches)
     - 100.0%
   * - 600 completions without successors offered two a cycle
     - ``+test=workload``
     - 1,185 cycles
     - 595 cycles
   * - 40 ready tasks behind two walks on their counter bank
     - ``+test=backpressure``
     - 176 cycles, a pause of 136
     - 40 cycles
   * - 900 tasks launched from the ready bitmap, one priority and mixed
     - ``+test=backpressure``
     - 928 and 919 cycles
     - 900 and 900 cycles
   * - paired completions, first successors in one counter bank
     - ``+test=latency``
     - cycle 16
     - cycle 10 at most
   * - 300 random pairs, lists of 1 to 4
     - ``+test=latency``
     - 18 first successors late, worst cycle 16
     - none late
   * - later successors beside a task ready on its own
     - ``+test=latency``
     - 10 rounds late, worst cycle 17
     - none late
   * - a pair one cycle after two walks in its pool bank (four lanes)
     - ``+test=latency``
     - cycles 10 and 11 (the old RTL with four lanes)
     - cycles 9 and 10 from the take
   * - worst wake-up latency of the run
     - ``FIGURE wake_latency_cycles``
     - 16
     - 10
   * - shift mode, endpoints without a check on a placed database
     - ``check_setup``
     - 11,123
     - 0

The bench's failure lines on the old RTL were, for example::

   BENCH FAIL: cycle 12784: closed loop launched 2000 tasks in 4000 cycles, below one per cycle
   BENCH FAIL: cycle 17081: 600 completions taken in 1185 cycles, below one per cycle
   BENCH FAIL: cycle 4725: 900 ready tasks took 928 cycles to launch
   BENCH FAIL: cycle 58962: wake-up latency 16 cycles for the first successor of lane 0, first successors in one counter bank, above 10

The errors run also gained six completions queued behind a long walk on every
lane, which hands two queued completions to two lanes in one cycle. It passes
on both RTLs, and three faults planted by hand in that path (the second lane
given the first slot, the second lane started from the first one's check, the
queue head advanced by one) each failed it. The coverage exclusion of that
path is removed.

With ``LANES`` set back to 2, the repaired RTL passes every check except the
closed loop and the retirement case, which stay at 50.0% and 1,185 cycles.
The new checks run on the netlists only in the sign-off run of the eleventh
pass. A review of the changed plan then found six more
cases (rows L7 to L12), confirmed with directed cases on a copy of the
testbench that is not kept. Four of them stay open.
