Clock skew at the macro clock pins
==================================

Review row D6 keeps the macro clock pins and the registers within the
project's own skew bound of 100 ps at SS and FF, as ``make check-clock``
measures it. The fifth full pass's clock stage (commit fbb1bfb) missed it
widely once its database was read afresh. These runs traced the cause on
that pass's placement and rebuilt the clock stage on it, at 4 and then 2
threads, outside the pass's own build folder. Skews are from
``scripts/check_clock`` on the clock stage's database with placement
parasitics.

Cause
-----

The stage's timer stops following new connections after some of the
``insert_buffer`` calls in a session. The buffers inserted after that point
are timed as plain wires, with no delay and no output slew, until the
database is read again. ``estimate_parasitics`` alone does not cure it. A
dump of every clock pin in the session against a fresh read of the same
database shows it::

   clock_split_110624/Y  net=clock_split_net_110606  session 299.6  fresh 333.8  slew 0.0 -> 17.1
   clkbuf_leaf_50_clk/A  net=clock_split_net_210607  session 299.6  fresh 338.7  slew 56.1 -> 17.2

So the stage balanced against arrivals that were up to 39 ps early, and it
printed a latest macro pin of 529.0 ps where a fresh read gives 556.9 ps.

The late macro pins come from the split steps, which run after the macros
are balanced and put a buffer beside each macro clock pin (25 fF) and more
above it. The latest pin, on ``u_launch.g_queue[1]``, is four buffers below
its leaf::

   clkbuf_leaf_43_clk 423.9 -> clock_split_9510453 468.8 -> delaybuf_50_clk 504.0
   -> clock_split_12610484 551.7 -> wclk 556.9

The earliest registers sit on whole leaves that end one or two levels above
the others below their gate. The earliest, ``u_task_table.g_bank[2]``
``buffer_data[5]`` at 398.2 ps, hangs on a leaf of 7 sinks with three
buffers below its gate. About ten leaves arrive before 410 ps, on the task
table's entry clock, the status packet clock, the ingest entry clock and the
lanes' walk clocks.

Fix
---

1. After every insertion or take-back round, and after gates move, the
   stage rebuilds the timing graph (``sta::network_changed_non_sdc``) and
   estimates the wires again. The arrivals in the session then equal those of
   a fresh read (400.2, 446.8 and 510.9 ps for the minimum, mean and maximum
   in both).
2. After the second split, a buffer that feeds only macro clock pins later
   than the target by more than 20 ps moves to a tree net within 40 um that
   arrives earlier by the excess. Nets that feed a macro already are left
   out, and a move that overshoots is taken back. Seven buffers moved, the
   largest excess 118.6 ps.
3. The registers of a leaf whose mean arrival is more than 20 ps before the
   target get a buffer of their own at their centroid, up to three rounds,
   with the same take-back. Twelve leaves got one.

The target stays the mean arrival of the main tree's registers (438.3 ps).

Results
-------

::

   CHECK PASS register_skew_slow 70.8 ps (at most 100), from bist_group_macro[6]/CLK at 418.3
              to u_bist_register_file.g_compare[5].captured[44]/CLK at 489.1 ps
   CHECK PASS macro_skew_slow 70.3 ps (at most 100), between
              u_task_table.g_bank[0].u_ram.g_macro.u_macro/clk at 488.6 and bist_group_macro[6]/CLK at 418.3 ps
   CHECK PASS register_skew_fast 53.2 ps (at most 100)
   CHECK PASS macro_skew_fast 45.1 ps (at most 100)

.. list-table::
   :header-rows: 1

   * - Clock stage on the fifth pass's placement
     - Register skew SS / FF (ps)
     - Macro skew SS / FF (ps)
     - Worst setup SS (ps)
     - Hold FF / SS (ps)
     - Instances
   * - as in the fifth pass
     - 90.9 / 62.2
     - 158.7 / 87.8
     - 15.6
     - 8.1 / 14.8
     - 86,500
   * - with the fix
     - 70.8 / 53.2
     - 70.3 / 45.1
     - 15.6
     - 8.4 / 14.8
     - 86,103

The clock slew at TT, timed in a session of its own, is 46.1 ps at worst
with no sink over 60 ps in both. Before the stage's repair, hold improved
from -92.4 to -61.5 ps at FF. The check's two fault runs on the new database
fail as they must (a delayed macro pin at 417.3 ps, a delayed register at
221.6 and 211.2 ps). The stage took 2,175 s at 2 threads, and each graph
rebuild costs about 16 s.

Not run
-------

No stage after the clock tree ran on the new tree, so these skews hold with
placement parasitics only, and the fifth pass, which was routing when the fix
came, keeps the old tree. The trigger of the timer's loss was not found (in
one session the first 21 insertions were timed correctly and every later one
was not), and ``sta::network_changed_non_sdc`` is an internal command of the
timer. The macro buffer moves do not check slew again, although the stage's
slew report did not change. The latest registers (the memory-test register
file behind a split buffer) were left as they are.
