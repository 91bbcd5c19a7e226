Third trial placement, from a clean checkout through CI
=======================================================

This run is the flow part of ``make ci`` in a fresh clone of commit 61a78eb,
whose completion intake decodes the slot behind the pin register. The
settings were the flow's defaults (8 threads).

The stage report::

   place instances 80883
   place design area 22862.1 um2, utilization 48.6%
   place setup slow WNS -53.1 ps TNS -1402.4 ps
   place worst hold slack fast 9.9 ps slow 35.8 ps
   place SLVT 5636 of 73208 cells (7.7%)

The completion paths no longer appear. The slack stays within 5% of the
period, but the total grew, and the worst paths now run from the launch
cluster's age counter through the arbiter's ageing test to the task-table
address::

   176.9  u_launch.age_reg[11]/QN
   385.4  compare with a head's stamp
   886.8  ageing and priority pick
  1013.4  slot select
  1215.1  u_task_table.g_bank[0].u_ram.g_macro.u_macro/addr_in[6]   slack -53.1

The ageing test only has to be right within a cycle, because ``AGE_LIMIT``
is a soft bound. The next change registers each head's aged flag one cycle
ahead, which takes the 26-bit subtract and compare off the arbitration path.
The 16 scan chains hold 647 or 648 flip-flops each.
