ECO stage on the first pass's routed database
=============================================

The ECO stage extracts the routed wires, repairs slew, setup and hold with every
placed cell locked, unroutes the nets whose cells changed or moved, and routes
them again. It was tried on a copy of the first full pass's routed database at
four threads (``make -o route eco``).

Its start matched the final stage's extracted timing::

   eco_start setup slow WNS -28.0 ps TNS -1908.5 ps
   eco_start worst hold slack fast -1.1 ps slow 6.3 ps

Repair then ran on the extracted parasitics::

   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
   [INFO RSZ-0051] Resized 49 instances: 11 up, 0 up match, 0 down, 38 VT
   final |  ... |    5.015 |   ...  (setup WNS, ps)
   [INFO RSZ-0032] Inserted 14 hold buffers.
   eco: 180 nets to reroute

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After repair, before rerouting
   * - setup WNS at SS
     - -28.0 ps
     - +5.0 ps
   * - setup TNS at SS
     - -1,908.5 ps
     - 0.0 ps
   * - hold WNS at FF
     - -1.1 ps
     - +5.1 ps

The repair reported EST-0027 (no estimated parasitics) beside the read SPEF,
and found only 5 slew violations where sign-off counted 43 pins over 320 ps, so
its slew repair did not see what sign-off sees. The detailed route of the
touched nets was stopped before its end, because the copy still held the first
pass's 6,140 router violations, which the router set about repairing too. The
stage's result after rerouting was therefore not measured.
