# Kurnool-TGL

Kurnool-TGL is the device-side task launcher of a data-center GPU front end.
Kernels enqueue child tasks that wait on up to eight other tasks' completions.
The block holds 1,024 task slots, keeps each task's successor list in SRAM,
walks the list when a task completes, and sends a task to the workgroup
dispatcher once its last predecessor has completed. It is built flat in ASAP7
at 800 MHz with 20 SRAM macros. The specification is `doc/plan.rst`, and the
ports, packets and registers are in `doc/interface.rst`.

![Routed layout of the first full pass: macros, channels and the wires of M3 to M7, drawn by flow/route_picture.py](runs/pictures/full-pass-1-routed.png)

The design is not signed off. RTL freeze is declared at commit d0258fa
(see "RTL freeze" in `doc/plan.rst`). The first full pass from that RTL
reached the GDS and was judged by the sign-off command in all four modes at
the slow and fast corners; its misses stand in `signoff/pending`, and the
run is recorded in `runs/full-pass-1.rst`.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup | 800 MHz, SS 0.63 V 100 C | -28.0 ps in func, capture and bist (133 endpoints) | sign-off, full pass 1 |
| Clock, hold | every mode at FF | -1.1 ps in func, capture and shift (2 endpoints) | sign-off, full pass 1 |
| Launch rate | one per cycle | 100% | bench `+test=workload` |
| Decrement rate | one per lane per cycle | 100% | bench `+test=workload` |
| Wake-up latency | 10 cycles | 10 (one completion and two in one cycle) | bench `+test=latency` |
| Memory test session | under 20,000 cycles | 5,141 | bench `+test=bist` |
| March session on the final netlist | passes | passes, and 20 of 20 bad bits reported with their macro | sign-off gatesim, `make bist-sweep-netlist` |
| Mutants caught | 85% of all, 70% in control | 96.7% and 90% | sign-off mutants |
| Coverage | 90% of lines and branches | 100% and 100% (three exclusions) | sign-off coverage |
| Cells | about 50,000 placed | 72,700 synthesized, 78,851 placed standard cells | sign-off, full pass 1 |
| Scan | 16 chains within 2% | 647 to 648 flip-flops, each flushed on the final netlist | `make check-chains`, `make scan-shift` |
| SLVT share | at most 25% | 6.7% | `make check-cells` |
| Utilization | 52% at the start | 48.3% placed, 50.4% routed | full pass 1 |
| Outline | 1.6:1, long side east-west | 280 x 175 um, fixed at RTL freeze | `doc/plan.rst` |
| Clock skew (own bound 100 ps) | | registers 80.6 ps, macro pins to registers 117.0 ps at SS | `make check-clock`, extracted |
| Slew | 320 ps at every pin | 43 pins over at SS, worst 364.5 ps | sign-off electrical |
| Clock edges | sharp (sign-off's 60 ps) | 122 register clock pins over, worst 221.8 ps at TT | sign-off clocks |
| Routing and DRC | clean | 6,140 router violations after two iterations, so DRC and LVS fail | sign-off, full pass 1 |
| Static IR drop | at most 3% per rail | VDD 11.04%, VSS 9.60%, worst at the launch queue macros | sign-off ir |

Figures named "full pass 1" come from the run recorded in
`runs/full-pass-1.rst`, with the RTL of commit d0258fa. The sign-off command
ran on that layout in groups side by side rather than as one whole run (the
record says which). The bench, sweep, coverage and mutant figures come from
the frozen RTL. The memory macros have only typical views, so every slack and
the power figures are estimates.

## Status

Closed: the full-size RTL with all 20 macros, frozen; the testbench and
reference model (twelve runs, all passing on the RTL and on the synthesized
and final netlists from zeros, ones and random starts); the two protocol
models; the constraints for the four modes; the flow from synthesis to GDS
with scan, a clock tree with balanced gated branches, global routing without
overflow and a power grid fed at the stated bump sites; coverage and mutants,
both in CI; the project's own checks (four-state Icarus run, scan shift
simulation, SLVT share and utilization, clock insertion and skew, chain
balance, memory test on a netlist), each seen to fail on a planted fault.

Open: detailed routing ran only two iterations in the first full pass, so
its violations fail routing, DRC and LVS; setup misses by 28.0 ps and hold
by 1.1 ps; 43 pins break the slew limit and 122 register clock pins have a
slow clock edge; the static IR drop is 11.04% on VDD, against 3%; the macros'
clock pins arrive up to 117 ps after the earliest register, over the
project's own bound; and the sign-off comparison of the final netlist with the
RTL reports 705 registers whose next state differs, which is not traced yet,
although gate simulation and equivalence pass. Each open
item stands in `signoff/pending` with its figure, and `doc/design_review.rst`
lists the open weaknesses. The cell count is far above the planned 50,000.

Mutants: 29 of 30 caught over all modules and 18 of 20 in control logic. Three
survivors stand. Two are slot-table mutants (a slot that never returns from
completing to free, and one group decode of the free port) that change no
port, since a completing slot and a free slot read the same at every port
that the slot table drives. The third gives index 0 for a failing counter or
queue macro when only that controller fails; the bench's memory test run
plants a pool fault as well, which masks it, and `make bist-sweep` catches it
with a single bad bit in macros 12 to 19.

CI runs `make ci` and takes about 45 minutes (bench, coverage and mutants
10, synthesis 7, placement 23, early sign-off and checks 5), over the 20
minutes aimed at, mostly in timing-driven global placement.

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
    make signoff            # every stage to the hand-off views, the sign-off run, then the own checks
    make xcheck             # short four-state Icarus run of the RTL
    make check-clock        # clock insertion delay and skew at both corners (also check-cells, check-chains)
    make scan-shift         # a pattern through every scan chain of the final netlist
    make bist-sweep-netlist # the memory test and 20 bad bits on the final netlist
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
| `tb/` | testbench, reference model, behavioural macro models, clock-gate models |
| `tests/cases/` | the four-state Icarus testbench and the floorplan check's fault case |
| `mk/` | make targets of the own checks |
| `model/` | Murphi models of the dependency protocol and the pool pipeline |
| `constraints/` | SDC for each mode, and the flow's SDC |
| `flow/` | Yosys and OpenROAD scripts, a library and one folder for the block |
| `scripts/` | stage runner and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
