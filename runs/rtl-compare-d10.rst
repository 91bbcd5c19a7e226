Comparison with the RTL after the D10 change
============================================

The D10 change keeps only a slot's row in the dependency unit's guard and set
queues and in the task table's done report (commit 00e23cf). The sign-off
rtl check had not judged it, because no full pass had reached sign-off since.
This run judged it on the placement database of the fifth full pass (commit
fbb1bfb for synthesis to placement), before the clock tree.

Setup
-----

The check reads the netlist of ``files.odb``. A copy of the project at commit
888d35c was given a build folder in which ``build/tgl/final.odb`` is the fifth
pass's ``place.odb``, with the nets that share a name with an instance renamed
as the ECO stage renames them. Without the renaming, Yosys stopped on the
written netlist::

   ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same
   name was already created

The run was ``signoff run signoff/tgl.toml --only rtl`` with its own ``--out``
folder outside the checkout. It took 449 s.

Result
------

::

   ports      the same port bits as the RTL
   outputs    223 of 223 outputs proved equal to the RTL
   registers  10599 of 10599 registers' next states proved equal to the RTL
   clocks     10566 of 10566 registers' clocks and edges proved equal to the RTL
   resets     10566 of 10566 registers' resets and sets proved equal to the RTL
   macros     2156 of 2156 macro inputs proved equal to the RTL
   pending/*  nothing fails under the pending row tgl:rtl: remove the row

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers whose next state differs
     - Macro inputs that differ
   * - second full pass, final (before the change)
     - 4 of 10,603
     - 0 of 2,156
   * - fifth full pass, placement (after the change)
     - 0 of 10,599
     - 0 of 2,156

The comparison ran with ``scan_en`` held at 0, and the scan outputs were not
compared, as the sign-off configuration states. The pending row was removed.

Not run
-------

This is the placement netlist, before the clock tree, the repairs and the ECO
swaps, which add buffers and change sizes and threshold voltages only. The
whole sign-off run of the fifth pass compares the final netlist.
