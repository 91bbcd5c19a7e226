Second trial placement, with the completion slot decoded at the pins
=====================================================================

This run placed the RTL of commit 33c6b1d, which decodes each completion slot
into one-hot group and entry lines in the pin register (see the record of the
first trial placement). The change of commit 88af3c2 to the pool's head
update was written while this run's synthesis started, and its log does not
show which version was read. That change is proved equivalent, so it cannot
move the figures beyond synthesis noise.
The flow and its settings were those of the first trial placement, with 6
threads.

The stage report, and func mode read again with ``make timing``::

   place instances 80146
   place design area 22888.8 um2, utilization 48.7%
   place setup slow WNS -21.5 ps TNS -92.4 ps
   place worst hold slack fast 10.0 ps slow 35.7 ps
   place SLVT 4765 of 72471 cells (6.6%)
   place_func setup slow WNS -21.5 ps TNS -92.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - First trial placement
     - Second trial placement
   * - Synthesized cells
     - 74,791
     - 74,161
   * - Placed instances
     - 81,938
     - 80,146
   * - WNS at SS, func mode
     - -132.8 ps
     - -21.5 ps
   * - TNS at SS, func mode
     - -7,925 ps
     - -92.2 ps
   * - Failing endpoints
     - 163
     - 11
   * - Hold at FF (ideal clock)
     - 10.0 ps
     - 10.0 ps
   * - Scan chain lengths
     - 647 to 648
     - 655 to 656
   * - Stage time (place)
     - 1,384 s at 8 threads
     - 1,668 s at 6 threads

The slack is now within 5% of the period (62 ps). The failing paths moved to
the completion pins: the decode now sits between ``comp_task`` and the pin
register, and with 812 ps of input delay it leaves 21.5 ps too little::

   812.0  input external delay
   884.0  input8608/Y (BUFx4)      port buffer
  1021.3  _086229_/Y (BUFx2)       fanout to the decoders
  1193.2  _086244_/Y (AND2x2)      last decode level
  1196.4  u_tracker.check_group_reg[24]/D   slack -21.5

The next change moves the decode behind the pin register, into the first
cycle of the completion intake, where the AND-OR select now leaves time.
Timing here uses the ideal clock. The clock tree of the first trial
placement left about 420 ps between the clock gates and their registers,
which the clock tree stage must fix before routing.

Not checked in this run: timing in capture, shift and bist modes, and hold
with a built clock tree.
