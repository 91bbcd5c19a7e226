Global placement time
=====================

CI took 39 minutes on the last landing, against the 20 minutes that the
specification aims at, and the place stage is most of it. These trials timed
the place stage's global placement on a copy of the fifth full pass's
floorplan (commit fbb1bfb), at 4 threads, one run at a time, beside other
jobs on the machine. Each trial ran the stage's own commands with one change,
then the rest of the stage unchanged. The unchanged trial gave exactly the
fifth pass's own place figures at 8 threads (79,534 instances, WNS -3.2 ps,
TNS -5.4 ps), so the placer repeats across thread counts.

Cause
-----

Global placement took 1,370 s. Its first timing-driven iteration took 1,049 s,
799 s of it in the placer's rebuffering, which removes the 8,152 buffers that
synthesis left and rebuilds them (8,800 removed, 3,039 inserted). The
rebuffering runs on one core, so more threads do not help: the fifth pass
took about 22 minutes at 8 threads. The second iteration took 184 s.

Note that the stage's own report after global placement gives a worst slack
of about -50 ns. The ``scan_en`` net stays unbuffered and untouched during
placement, so the placer weights every net against that path, and the
timing weights of the other nets come out nearly flat.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Global placement (s)
     - Overflow
     - HPWL (um)
     - WNS / TNS before repair, test inputs at 0 (ps)
     - WNS / TNS after the place stage (ps)
   * - as the stage is
     - 1,370
     - 0.099
     - 548,545
     - -61.0 / -1,214
     - -3.2 / -5.4
   * - without ``-timing_driven``
     - 131
     - 0.099
     - 784,899
     - -574 / -380,359
     - not run
   * - ``remove_buffers`` before placement
     - 472
     - 0.100
     - 517,510
     - -43.0 / -362
     - -59.7 / -580
   * - the same, with ``scan_en`` and ``bist_mode`` held at 0 while placing
     - 469
     - 0.100
     - 534,782
     - -335 / -1,023
     - -87.9 / -2,567
   * - ``remove_buffers``, target density 0.001 higher
     - 471
     - 0.098
     - 519,768
     - -54.1 / -560
     - -66.4 / -882

A single reweighting point at overflow 0.20 was stopped after its first
rebuffering had run as slowly as the stage's first iteration, so moving the
iteration does not save its time.

Removing the buffers before placement cuts global placement by 900 s and
shortens the wires by 5%, but leaves the place stage 57 ps worse in setup,
on the task table's address, enable and write-data pins. The density trial
lands within 7 ps of it, so the loss is not noise. No setting is taken into
the flow yet. The next step is to carry the stage as it is and the
``remove_buffers`` trial through the clock stage's repair and compare them
there.

Not run
-------

The options ``-keep_resize_below_overflow`` and
``-timing_driven_nets_percentage`` were not tried. No trial went past the
place stage, and the CI checks were not run on the trial databases. The
trial scripts were kept outside the repository.
