Clock skew trials at global route
=================================

On the eleventh pass the register skew at SS was 97.7 ps after the global
route stage's driver copies and 90.1 ps after the ECO stage's swaps, against
the plan's bound of 60 ps (run record "Eleventh pass"). This record covers the
reading of that pass's final tree and two trial fixes at global route, run on
2026-12-28. Neither went into the flow.

Reading
-------

A probe session read the eleventh pass's final database with the views' SPEF
at SS in func mode and listed every register's clock arrival with its leaf
driver, then walked the latest and earliest registers' clock paths back to
the port. Of 11,032 registers, the first percentile arrived at 311.2 ps, the
median at 336.0 ps and the 95th percentile at 357.4 ps, and 158 registers
arrived between 390 and 400 ps. Those were the pool's hold and written-head
registers and the pool's memory-test capture registers, in the channel
between the pool macros of banks 2 and 3 (x = 113 to 122 um). Their path::

   clkbuf_3_3_0_clk     BUFx16f  (71.0, 113.1)   out 185.8 ps
   clock_detour_0       BUFx16f  (117.7, 147.7)  in 251.5 ps, out 287.9 ps
   clkbuf_leaf_58_clk   BUFx8    (115.8, 149.0)  out 326.0 ps
   u_cg_held copy 13    ICGx4                    out 366.8 ps
   clock_split_1415400  BUFx12                   out 398.7 ps

The level-3 net ``clknet_3_3_0_clk`` runs from the channel at x = 71 um to
the channel at x = 117 um, across the macros of pool banks 1 and 2, and its
extracted wire carries 38.9 fF and 4.0 kOhm of segment resistance against
5.1 to 9.6 fF and 0.9 to 1.2 kOhm on the other level-3 nets. The global route
stage's copy of the level-4 driver (``clock_detour_0``) stands beside the far
leaves but is fed from that same net, so 61 to 66 ps of wire remain ahead of
it. A second group, the task table's memory-test capture registers at x = 210
to 250 um, arrived between 360 and 385 ps.

Branches round the macros
-------------------------

The global route stage's copy was replaced by a branch: the far loads moved
to copies of their driver and of its ancestors, fed from the nearest ancestor
net whose driver reaches them by an L-shaped path clear of the macros and
their keep-outs, with the copies placed along that path. A later version also
took along the loads that lay across the macros from the driver and on the
far side with the far loads. Each version ran in a probe session that read
the clock stage's database, routed globally, made the branches, legalized and
routed globally again.

.. list-table::
   :header-rows: 1

   * - Clock stage database
     - Branches
     - Skew, first route (ps)
     - Skew, after the branches (ps)
   * - eleventh pass
     - 3, each of three BUFx16f from a level-1 net
     - 102.8
     - 136.2
   * - commit 2651643 (twelfth pass)
     - 2, of two and three BUFx16f
     - 105.0
     - 133.5

The branch to the pool channel worked as meant. On the eleventh pass's tree
its last copy drove the far leaves at 229.6 ps, 9.2 ps before the level-4
buffer that it copied. The skew still rose. On the eleventh pass's tree the
latest pin after the branches was a pool macro's clock pin at 439.0 ps. On
the twelfth pass's tree it was a task-table memory-test capture register at
423.1 ps, and the earliest was a launch queue register at 289.5 ps. The
branches add a load and
a long wire to a level-1 or level-2 net, and they were never balanced against
the rest of the tree, so the trial was dropped before detailed routing. The
global route stage copies drivers as before (commit 6c63d8e).

Late leaf buffers upsized
-------------------------

The twelfth pass's layout (run record "Twelfth pass") kept the pool's hold
registers latest at SS, behind ``clkbuf_leaf_58_clk``, a ``BUFx8`` that took
52 ps, and behind 33 ps of wire from its level-4 driver across two pool
macros. The clock stage takes the free tree's leaf buffers down to ``BUFx8``
for power, so the trial took back up to ``BUFx16f`` every free-tree leaf
buffer whose registers, through gates and gate branches, arrived more than
20 ps after the mean on the global route's parasitics. Two probe sessions read
the twelfth pass's clock stage database, routed globally, copied the
detoured drivers as the flow does, and routed again, one with the upsizing
and one without::

   trial: 5 late leaf buffers upsized
   trial: skew 97.9 ps after the copies and upsizing, u_bist_table.g_compare\[3\].captured\[70\] at 423.9, u_task_table.g_bank\[0\].u_ram.g_macro.u_macro at 326.0
   trial: skew 92.1 ps after the copies alone, u_bist_table.g_compare\[3\].captured\[70\] at 418.5, u_task_table.g_bank\[0\].u_ram.g_macro.u_macro at 326.5

The five leaves' registers moved earlier, but the larger buffers' input
load slowed their parent nets, and a task-table memory-test capture register
on a sibling branch, already the latest, arrived 5.4 ps later. The skew rose
by 5.8 ps, so the trial stayed out of the flow. ``clkbuf_leaf_58_clk`` was
not among the five, since on the global route's parasitics its registers'
mean lay within 20 ps of the mean of all.

Not done
--------

The latest pins after the branches were not traced further. In every trial
the second global route ran in the same session as the first, not in a
session of its own as in the flow, so its skew after the copies (92.1 ps)
differs from the flow's (92.9 ps). The probe scripts lived outside the
repository and are not kept.
