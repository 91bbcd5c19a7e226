First trial placement of the two-lane design
============================================

The netlist with ``LANES = 2`` was placed with ``make place`` (timing-driven
global placement, scan flops swapped in and stitched into 16 chains, port
buffers, repair of slew and capacitance at both corners, detailed placement
and hold repair on the ideal clock). Timing was read in the flow's own
session at the slow corner with placement parasitics, 5% OCV, 38 ps setup
uncertainty and the 10% derate on the typical-only macros.

The stage report::

   place instances 81938
   place design area 23000.9 um2, utilization 48.9%
   place setup slow WNS -132.8 ps TNS -7925.1 ps
   place worst hold slack fast 10.0 ps slow 35.9 ps
   place SLVT 5731 of 74263 cells (7.7%)

Of the 163 failing endpoints in func mode, 156 start at the completion
slot register ``u_tracker.accept_slot_reg``, the register at the pins that
feeds the slot-state check of the completion intake. The worst path::

   u_tracker.accept_slot_reg[3]/QN        69.3
   place9462/Y (BUFx10)                  112.2
   place9461/Y (BUFx2)                   251.8
   ...                                   538.9   fanout buffering to the 1,024 entries
   ...                                   958.6   1,024-way select of the launched bit
   ...                                  1321.5   lane start and fetch address
   u_tracker.g_lane[1].u_lane.fetch_address_reg[6]/D   slack -132.8

The select itself is short. The time goes into buffering ten address bits
to every slot, 470 ps before the first select level. The other 7 endpoints
run from the arbiter's age limit to the task-table address and miss by at
most 5.4 ps.

Fix
---

The completion intake now also registers a one-hot decode of each slot at
the pins (32 group lines and 32 entry lines for each lane), and the slot
table reads the launched bit as an AND-OR of those lines. The same lines
drive the completion write into the slot table. The latency is unchanged,
and the bench's twelve runs pass. The second trial placement measures the
result.

Clock tree on this placement
----------------------------

``make cts`` was also run on this placement. After the tree and repair the
stage reported 89,595 instances, utilization 51.1%, setup WNS -89.0 ps
(TNS -2,724 ps) and hold -33.8 ps at the fast corner. The tree builder put
the 218 clock gates on an early branch (184 to 250 ps of insertion) and
their registers on a late one (up to 566 ps). The worst setup paths are the
gates' enable checks, and the same skew causes the hold misses. Hold repair
stopped after 91 buffers with RSZ-0064. The clock stage has to build the
gated branches itself before routing can start.
