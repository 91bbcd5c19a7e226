Synthesis cell count and the choice of LANES
============================================

The plan sets ``LANES`` within 2 to 4 to come nearest 50,000 placed cells.
You take the count from the first synthesis of the full design and from a
trial placement with hold repair, because placement adds hold buffers on the
2,128 macro inputs and the port and scan buffers.

Two syntheses were run with ``make synth`` on the same RTL, differing only in
``LANES``. Both count cells after mapping to the ASAP7 library, with the
macros as black boxes.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flip-flops
     - Clock gates
     - Logic
     - Buffers and ties
     - SLVT share
   * - 4
     - 82,328
     - 11,213
     - 224
     - 62,023
     - 8,868
     - 11.0%
   * - 2
     - 74,791
     - 10,361
     - 218
     - 56,572
     - 7,640
     - 13.0%

The tool's summary lines were::

   cells 82328 (flops 11213, clock gates 224, logic 62023, buffers and ties 8868), macros 20
   cells 74791 (flops 10361, clock gates 218, logic 56572, buffers and ties 7640), macros 20

Both counts lie well above the planned 50,000, so ``LANES = 2`` is nearest.
The trial placement of the two-lane netlist (see the record of the first
trial placement) has 81,938 instances after hold repair on the ideal clock,
so the placed count stays about 64% over the plan. The plan's cell figures
are estimates, and the locked size limit is 100,000 cells.

Most of the excess sits in three places, each a full-size structure of the
plan: the slot table (2,048 flip-flops with five write ports and four
1,024-way reads, about 29,000 generic cells before mapping), the free and
ready bitmaps of 1,024 bits each with their searches, and the memory test's
compare registers (about 1,460 flip-flops). A smaller slot table would need
fewer read ports, which halves append throughput to different heads, and is
left open.

With two lanes the bench still measures 100% launch rate, 100% decrement
rate per lane and a wake-up latency of 10 cycles.
