Clock tree by design
====================

Release 1.0's clock stage left the stock tree builder to decide the
structure. It built every tree buffer as a ``BUFx16f``, put the macros on a
tree of their own and balanced it with 162 delay buffers in series from the
clock pin, added 596 dummy loads, and gave each gated branch of 16 registers
three buffers. The registers then sat 15 or 16 buffers below the pin, at a
mean of 450 ps at SS. These trials, run on 2026-12-27, rebuilt the clock
stage step by step on placed databases, each judged at the clock stage
before any routing. They led to the tree described in the plan's
"Clocking" section.

Method
------

Each trial ran a copy of the clock stage with its settings taken from
variables, four threads, on one of two placements: the release run's place
stage, and a new place stage (commit of this record) whose global placement
holds ``scan_en`` and ``bist_mode`` at 0, whose chains take one clock branch
at a time, and which repairs no hold. The copies lived outside the repository
and are not kept. Arrivals are late rising arrivals at SS in func mode on
placement parasitics, after every balancing step. Clock power is OpenSTA's
``report_power`` clock group at the slow corner with its default activity,
not the workload, so it only compares trials. Hold endpoints are those below
0 ps at any corner before repair (``sta::endpoint_violation_count min``).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Registers (ps)
     - Mean (ps)
     - Macro pins (ps)
     - Clock buffers
     - Dummy loads
     - Clock power (mW)
     - Hold endpoints
     - Setup (ps)
   * - release clock stage
     - release
     - 423.4 to 494.4
     - 450.4
     - 441.5 to 467.9
     - 2,130
     - 596
     - 10.1
     - 2,670
     - -139.7
   * - release clock stage
     - new
     - 423.6 to 503.1
     - 452.4
     - 437.7 to 529.9
     - 2,081
     - 599
     - 10.1
     - 1,872
     - -118.0
   * - own levels from the pin, gates joined by depth
     - new
     - 302.4 to 468.2
     - 354.5
     - 317.4 to 379.0
     - 1,168
     - 0
     - 5.80
     - 1,717
     - -134.3
   * - gate branches first, builder on the clock net only
     - new
     - 303.8 to 539.4
     - 356.1
     - 317.0 to 397.2
     - 1,283
     - 0
     - 6.02
     - 2,517
     - -111.1
   * - and gates copied for each 32 registers within 30 um
     - new
     - 319.2 to 366.4
     - 344.4
     - 319.3 to 355.2
     - 1,067
     - 0
     - 6.10
     - 1,151
     - -190.2

The new placement alone took the hold endpoints from 2,670 to 1,872 with the
release tree, since fewer shift paths cross between branches. Smaller tree
buffers in the stock builder (``BUFx12`` or ``BUFx8`` as its root and tree
buffer, leaves of 20 within 40 um) cut the clock power by up to a third but
split 380 to 420 slow leaves afterwards and left the registers 100 to 120 ps
apart, so they were not taken further.

Cause and fix
-------------

A tree of its own levels, with the gates joined at the level that their
branch depth called for, spread the registers over 166 ps. The late ones
were the wide gates::

   u_ingest.u_cg_entry.u_cell  151 registers  clock pin 203.7  GCLK 325.8  registers 435.5 to 468.2 ps

A gate whose registers spread over 155 um drives its leaf buffers through a
long net, and its own delay rises to 122 ps, against 33 ps for a gate with
16 registers beside it. Building the gates' branches first and letting the
builder balance them on the clock net alone kept those gates late (up to
539 ps). Copying each gate once for each group of 32 registers within
30 um, with the same clock and enables, left every branch with at most one
level of leaf buffers and a short net from its gate. The builder then put the
registers within 81 ps of each other before balancing, and within 47.2 ps
after it. The flow's clock stage does exactly this (``flow/tgl/clock.tcl``).

Clocking the macros 25 ps ahead of the registers took the hold endpoints
from 1,151 to 1,042 but put a macro pin 71.2 ps from a register, over the
plan's 60 ps, so it was not taken.

The chains still followed the clock branches of the place stage, before the
copies and leaf buffers existed. Reordering each chain by the tree's leaf nets
after the tree, keeping each chain's flops, halves and port buffers, moved
6,129 scan inputs on the last trial's database and took its hold endpoints
before repair from 1,142 to 575. The chain check passed on the result (16
chains reach their scan outputs, 655 to 656 flops, every scan flop on a
chain, the synchronizer's first stage followed only by its second). A first
version that moved the pins on the database alone, without the timer, ended
in a segmentation fault of the timer, so the flow moves them through the
timer's own commands.

Repair
------

With repair after the tree (setup margin 50 ps at SS, hold margin 10 ps at
FF), the last trial ended at +10.2 ps of setup and -2.9 ps of hold at FF on
three endpoints, with 75,588 standard cells. Its clock stage added 3,065 hold
cells, against 4,686 by the end of release 1.0's clock stage (723 at
placement and 3,963 after the tree). Before repair 938 of its hold endpoints
were macro inputs, 820 scan inputs and 124 data inputs (trial without the
final balancing steps).

Not checked
-----------

No trial was routed. Clock power in the workload needs the sign-off power
check on a final layout, and the skews on an extracted layout need a full
pass.
