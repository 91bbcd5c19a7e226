# Kurnool-TGL

Kurnool-TGL is the device-side task launcher of a data-center GPU front end.
Kernels enqueue child tasks that wait on up to eight other tasks' completions.
The block holds 1,024 task slots, keeps each task's successor list in SRAM,
walks the list when a task completes, and sends a task to the workgroup
dispatcher once its last predecessor has completed. It is built flat in ASAP7
at 800 MHz with 20 SRAM macros. The specification is `doc/plan.rst`, and the
ports, packets and registers are in `doc/interface.rst`.

![Placed layout](runs/pictures/place.png)

The design is not signed off. The layout has been taken through placement
with scan and a first clock tree; routing, GDS and the sign-off run are still
open (see the status below and `signoff/pending`).

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 800 MHz, SS 0.63 V 100 C | placed WNS -53.1 ps, TNS -1,402 ps (ideal clock) | trial placement 3 |
| Launch rate | one per cycle | 100% | bench `+test=workload` |
| Decrement rate | one per lane per cycle | 100% | bench `+test=workload` |
| Wake-up latency | 10 cycles | 10 (one completion and two in one cycle) | bench `+test=latency` |
| Memory test session | under 20,000 cycles | 5,141 | bench `+test=bist` |
| Bad bit reported with its macro | every macro | 20 of 20 | `make bist-sweep` |
| Mutants caught | 85% of all, 70% in control | 96.7% and 90% | `signoff run --only mutants` |
| Cells | about 50,000 placed | 74,161 synthesized, 80,883 placed instances | trial placement 3 |
| Scan | 16 chains within 2% | 647 to 648 flip-flops | trial placement 3 |
| SLVT share | at most 25% | 7.7% | trial placement 3 |
| Utilization | 52% at the start | 48.6% placed | trial placement 3 |
| Outline | 1.6:1, long side east-west | 280 x 175 um | flow/tgl/setup.tcl |
| Static IR drop | at most 3% per rail | not measured | |
| Four modes at SS and FF | closed | not measured | |

The placement figures come from the run recorded in
`runs/trial-placement-3.rst` (commit 61a78eb, a clean clone through `make
ci`). The bench, sweep and mutant figures come from the commit that adds
this table. Timing at placement uses the ideal clock and placement
parasitics, and the memory macros have only typical views, so every slack
here is an estimate.

## Status

Closed: the full-size RTL with all 20 macros, the testbench and reference
model (twelve runs, all passing), the two protocol models, the constraints
for the four modes, the flow through placement with scan, placed timing
within 5% of the period, and the mutant check.

Open: the clock tree leaves about 420 ps of skew between the clock gates and
their registers (see `runs/trial-placement-1.rst`), and routing, GDS, the
hand-off views and the sign-off run have not been run. The cell count is far
above the planned 50,000. Coverage is measured from RTL freeze, which has not
been declared. Each open sign-off item stands in `signoff/pending` with its
reason, and `doc/design_review.rst` lists the open weaknesses.

Mutants: 29 of 30 caught over all modules and 18 of 20 in control logic,
with one more proved equivalent (`signoff run --only mutants` on the commit
that adds this table). Three survivors stand. Two are slot-table mutants (a
slot that never returns from completing to free, and one group decode of the
free port) that change no port, since a completing slot and a free slot read
the same at every port that the slot table drives. The third gives index 0
for a failing counter or queue macro when only that controller fails; the
bench's memory test run plants a pool fault as well, which masks it, and
`make bist-sweep` catches it with a single bad bit in macros 12 to 19.

CI runs `make ci` and takes about 45 minutes (bench and mutants 8, synthesis
8, placement 23, early sign-off and checks 5), over the 20 minutes aimed at,
mostly in timing-driven global placement.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges every result (`signoff help`)
- OpenROAD and Yosys (with its built-in `read_slang`)
- Verilator for the bench, Icarus Verilog for four-state simulation
- KLayout for pictures and the GDS
- OpenROAD-flow-scripts' ASAP7 platform, found through `$FLOW_HOME`
- `rumur`, the Murphi model checker (`apt-get install rumur`), for `make model`

## Use

    make ci                 # the test command: source checks, bench, mutants, flow through placement, floorplan check
    make place              # synthesis, floorplan, power grid, placement with scan
    make cts                # clock tree and repair
    make signoff            # every stage to the hand-off views, then the sign-off run
    make model              # the protocol models (outside CI)
    make bist-sweep         # a planted bad bit in each of the 20 macros

`build/` holds every result. Make it a link to a folder outside the checkout
before the first run. A stage reruns only when the content of its inputs or
settings changes. `THREADS` (default 8) sets the thread count, and a run
repeats exactly at a fixed count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `tgl_pkg` |
| `tb/` | testbench, reference model, behavioural macro models, clock-gate model |
| `model/` | Murphi models of the dependency protocol and the pool pipeline |
| `constraints/` | SDC for each mode, and the flow's SDC |
| `flow/` | Yosys and OpenROAD scripts, a library and one folder for the block |
| `scripts/` | stage runner, floorplan check, memory test sweep |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
