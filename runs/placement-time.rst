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
lands within 7 ps of it, so the loss is not noise.

Through the clock tree and global routing
-----------------------------------------

The ``remove_buffers`` trial's placed database then went through the clock
stage and the global-route stage of commit c9ef6b9, the stages of the sixth
full pass, at 4 threads beside that pass's router. The sixth pass's own
placement is the stage as it is, so its figures are the reference::

   cts worst setup slack slow 48.4 ps
   cts worst hold slack fast 9.7 ps slow 17.8 ps
   global_route_repaired worst setup slack slow 30.7 ps
   global_route_repaired worst hold slack fast 9.7 ps slow 17.9 ps

.. list-table::
   :header-rows: 1

   * - Placement
     - Instances after global route
     - Setup SS after the clock stage (ps)
     - Setup SS after global route (ps)
     - Hold FF after global route (ps)
     - Global-route demand (gcell edges)
     - Register and macro skew SS (ps)
   * - as the stage is (sixth pass)
     - 86,754
     - +15.6
     - +14.2
     - +10.0
     - 1,354,358
     - 70.8 and 70.3
   * - ``remove_buffers`` before placement
     - 86,190
     - +48.4
     - +30.7
     - +9.7
     - 1,260,232
     - 71.1 and 52.9

The clock stage's setup repair wins back the place stage's loss and more,
since the shorter wires leave less to repair, and global routing keeps
16.5 ps more setup slack with 564 fewer instances and 7% less routing
demand, both with no overflow. ``scripts/check_clock`` passes on the trial's
clock stage at both corners (placement parasitics). The place stage
therefore removes the synthesis buffers before global placement from the
commit of this section on. The sixth full pass was placed before that change, so the
first full pass with it is the next one.

Not run
-------

The options ``-keep_resize_below_overflow`` and
``-timing_driven_nets_percentage`` were not tried. Only the ``remove_buffers``
trial went past the place stage, and no trial was routed in detail. The CI
checks were not run on the trial databases. The
trial scripts were kept outside the repository.
