Clock tree for the clock slew limit
===================================

In the first full pass, sign-off measured a clock slew of up to 221.8 ps at TT
against its 60 ps, at 122 register clock pins, and the macro clock pins arrived
up to 117 ps after the earliest register at SS. This study rebuilt the clock
stage on the first pass's placement (old outline, frozen netlist) and judged it
at the clock stage with placement parasitics and M5 clock wires.

Cause
-----

Behind a clock gate whose registers are scattered, the tree builder drew leaf
nets of 120 um and more, and sink clustering was not applied to those gated
nets. It also pushed their buffers off the macros: the leaf buffer of
``engine_wgs`` and ``probe_slot`` in the dependency unit sat at y = 30 um while
its registers lie at y = 65 to 102 um. Tighter clustering or a max transition
on the clock alone still left 252 to 257 ps at the worst pin.

Fix
---

The stage moves each clock gate to its registers' centroid, builds a BUFx16f
and BUFx12 tree with the macro clock pins on it from the start and sink
clusters of 25 um and 12 sinks, then splits any clock net with a pin over 45 ps
at SS into groups of at most 20 um and 16 loads, each behind a BUFx12. The gate
balancing of the first pass follows, and a new step puts delay buffers at early
macro clock pins.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - First pass stage
     - New stage, before repair
   * - worst clock slew
     - 264.5 ps at a register
     - 109.9 ps at a ready-bitmap gate, 33 pins over 60
   * - register insertion, min / mean / max
     - 497 / 524 / 590 ps
     - 445 / 486 / 525 ps
   * - gate insertion, min / mean / max
     - 340 / 429 / 494 ps
     - 288 / 401 / 458 ps
   * - macro insertion, min / mean / max
     - 545 / 570 / 619 ps
     - 473 / 517 / 579 ps
   * - macro pin after the earliest register
     - 122 ps
     - 134 ps
   * - setup / hold after the tree
     - -154.6 / -83.6 ps
     - -166.5 / -87.1 ps

A trial with the split on a BUFx12 tree and no balancing had no register clock
pin over 60 ps at TT (worst 40.1 ps). With the BUFx16f tree the mean register
insertion at TT is 364 ps, against 384 ps for the first pass's stage.

Not checked
-----------

The stage's full run with repair was not finished in this study, so its final
slack and its TT slew were not measured. About 15 macro-pin nets still reach
about 94 ps at SS behind a BUFx12 beside the pin, and the split step does not
converge on them. The macro-to-register gap (134 ps) stays over the project's
own bound of 100 ps (review row D6). The tree part took about 24 minutes at two
threads, most of it in balancing.
