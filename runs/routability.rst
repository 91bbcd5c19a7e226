Routability: why global route missed what detailed routing met
===============================================================

The first full pass (280 x 175 um, placed at 48.3%) routed globally with a
quarter of every layer held back and reported no overflow, yet the detailed
router met 33,204 violations in its first iteration and left 6,140 after two.
This study read that run's markers, guides and placement, and judged the fix at
global route on the new outline (266.4 x 166.5 um) with the frozen netlist.

Cause
-----

The leftover markers are mostly M2 line ends::

   2,760  Lef58EolKeepOut       M2
     645  Lef58SpacingEndOfLine M2
     323  short                 M2
     658  spacing               M3   (against VDD and VSS)

2,771 of them lie in the south band under the pool (x < 135 um, y < 85 um),
where the slot table's and the allocator's flops sit. The 10 um windows with the
most markers hold 13.4 to 14.2 pins per um2 of free area at a cell fill of only
0.41 to 0.44, and AO32x1, OA211x2 and AO21x1 carry a third of their pins. Over
all windows, pin density and marker count correlate at 0.71. In that placement
27.2% of neighbouring cells touched, so their pin vias and M2 line ends crowded.

The global router saw the hot spots but hid them in its totals. Counting its own
M2 guides per 10 um window, windows below half the M2 tracks averaged 3.6
markers and windows above 0.85 averaged 54.3 (correlation 0.80). A 25% reserve
on M2 is too little, because every M1 pin also lands on M2. The placement
density was not the cause: the placer's routability mode stopped at once, and at
the new outline the 0.60 target stands only 0.06 above an even spread.

The global route stage now writes each layer's track usage by window and
draws M2's. Drawn for the first pass's guides, the busiest windows lie in the
south band under the pool and west of the counter banks, where the markers
were:

.. image:: pictures/full-pass-1-m2-usage.png

The M3 markers against the supply nets sit at the grid's M2 to M5 via stacks,
so placement and global-route settings cannot remove them.

Fix
---

Detailed placement keeps one free site on each side of every cell, and global
routing keeps 45% of M2, 35% of M3 and 25% of M4 to M7.

.. list-table::
   :header-rows: 1

   * - Placement, reserve M2 / M3 / M4-M7
     - Overflow
     - M2 usage
     - M3 usage
     - Wire (um)
     - M2 guide usage, max / 95%
     - Windows over 0.8
   * - old flow, 0.25 / 0.25 / 0.25
     - 0
     - 43.1%
     - 33.6%
     - 863,139
     - 0.93 / 0.84
     - 47
   * - old flow, 0.45 / 0.35 / 0.25
     - 0
     - 46.9%
     - 38.1%
     - 874,806
     - 0.76 / 0.70
     - 0
   * - padded cells, 0.45 / 0.35 / 0.25
     - 0
     - 46.8%
     - 37.8%
     - 877,623
     - 0.77 / 0.71
     - 0

The padded placement met the same timing as the old one (WNS -86.2 against
-86.9 ps, ideal clock, 53.6% placed) and no cell touches another. The new
reserve moves 22% of the M2 demand (360,610 to 281,207) onto M4 to M6.

Not checked
-----------

No detailed routing was run in this study, and the global routes left out
``pin_access``, the clock tree and the flow's repair. The guide-usage measure is
this study's own count, not the router's. A run with
``-routability_use_grt`` in global placement crashed (signal 8 in the resizer's
buffer legalization) and was dropped. The pin density under the pool is
unchanged, because the outline leaves no room to spread into.
