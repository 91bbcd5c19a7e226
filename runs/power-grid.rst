Power grid for static IR drop
=============================

The first full pass dropped 11.04% on VDD and 9.60% on VSS at sign-off,
against the specification's 3% per rail. This study found where the drop lies
and sized a new grid, judged with OpenROAD's grid analysis on placed copies of
the new outline.

The analysis was first matched to sign-off: with sign-off's sheet and cut
resistances, 0.7 V, a source box of strap width at each point and the
per-instance powers of the first pass's sign-off run, it gave 77.28 mV
(11.04%) on that layout, sign-off's own VDD figure. The load is 94.1 mW, of
which 85.3 mW is in the macros (their Liberty power plus the specification's
figures) and 8.8 mW in the cells.

Cause
-----

Operating points of the grid's SPICE decks split the drop at the worst macro
pin by layer. Nearly all of it is the lateral spread on M9 from a bump to its
load, over 1.6 um straps at 21.6 um pitch with one strap per bump:

.. list-table::
   :header-rows: 1

   * - Step
     - First pass, VDD (mV)
     - New grid, VSS (mV)
   * - bump to M9, lateral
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

Fix
---

M8 and M9 carry no signals, so each became a mesh of 0.96 um straps at 2.92 um
per net. Each bump lands on a 16 um pad over the straps of its net beneath it,
with four source points a strap (164 for VDD, 140 for VSS). The register files
draw about 7 mA a rail each and got M5 straps at 0.96 um and M6 and M7 straps
at 2.16 um, joined straight to M8.

.. list-table::
   :header-rows: 1

   * - Case
     - VDD
     - VSS
   * - first pass layout, old grid
     - 77.3 mV, 11.04%
     - 9.60% (sign-off)
   * - new outline, old grid
     - 75.8 mV, 10.82%
     - 94.3 mV, 13.47%
   * - new outline, new grid
     - 10.0 mV, 1.43%
     - 14.1 mV, 2.01%

The grid takes 10.2%, 15.8% and 15.0% of M5, M6 and M7, against 9.0%, 15.6% and
13.1% before, all of the increase over the register files.

Not checked
-----------

The placements had no clock tree and no hold buffers, and cell power was spread
by area. The new M8 and M9 straps and via arrays were not checked against the
deck in this study (a window check was stopped after 30 minutes). The 16 um pad
is an assumption of the plan, and the margin depends on it.
