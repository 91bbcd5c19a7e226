# Kurnool-TGL

Kurnool-TGL is the device-side task launcher of a data-center GPU front end.
Kernels enqueue child tasks that wait on up to eight other tasks' completions.
The block holds 1,024 task slots, keeps each task's successor list in SRAM,
walks the list when a task completes, and sends a task to the workgroup
dispatcher once its last predecessor has completed. It is built flat in ASAP7
at 800 MHz with 20 SRAM macros. The specification is `doc/plan.rst`, and the
ports, packets and registers are in `doc/interface.rst`.

![Routed layout of the first full pass](runs/pictures/final.png)

The design is not signed off. RTL freeze is declared at commit d0258fa
(see "RTL freeze" in `doc/plan.rst`). The first full pass from that RTL is
recorded in `runs/full-pass-1.rst`; the open items stand in
`signoff/pending`.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 800 MHz, SS 0.63 V 100 C | WNS -0.5 ps, hold +2.0 ps at FF, after repair at global route (flow estimate) | full pass 1 |
| Launch rate | one per cycle | 100% | bench `+test=workload` |
| Decrement rate | one per lane per cycle | 100% | bench `+test=workload` |
| Wake-up latency | 10 cycles | 10 (one completion and two in one cycle) | bench `+test=latency` |
| Memory test session | under 20,000 cycles | 5,141 | bench `+test=bist` |
| Bad bit reported with its macro | every macro | 20 of 20 on RTL | `make bist-sweep` |
| Mutants caught | 85% of all, 70% in control | 96.7% and 90% | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 100% and 100% (three exclusions) | `signoff run --only coverage` |
| Cells | about 50,000 placed | 72,700 synthesized, 86,526 instances at global route | full pass 1 |
| Scan | 16 chains within 2% | 647 to 648 flip-flops | full pass 1, `make check-chains` |
| SLVT share | at most 25% | 6.7% | full pass 1, `make check-cells` |
| Utilization | 52% at the start | 48.3% placed, 50.4% at global route | full pass 1 |
| Outline | 1.6:1, long side east-west | 280 x 175 um, fixed at RTL freeze | `doc/plan.rst` |
| Clock skew (own bound 100 ps) | | registers 93.4 ps, macros to registers 122.3 ps at SS | full pass 1 clock stage, `make check-clock` |
| Static IR drop | at most 3% per rail | not measured yet | |
| Four modes at SS and FF | closed | not measured yet | |

Figures named "full pass 1" come from the run recorded in
`runs/full-pass-1.rst` (commit d0258fa for the RTL, with the flow of the
commit that adds the record). The bench, sweep, coverage and mutant figures
come from the frozen RTL. Flow timing uses the flow's own parasitic
estimates, and the memory macros have only typical views, so every slack
here is an estimate until the sign-off run has read the extracted layout.

## Status

Closed: the full-size RTL with all 20 macros, frozen; the testbench and
reference model (twelve runs, all passing from zeros, ones and random
starts); the two protocol models; the constraints for the four modes; the
flow through placement with scan, the clock tree with balanced gated
branches, and global routing without overflow; coverage and mutants, both in
CI; the project's own checks (four-state Icarus run, scan shift simulation,
SLVT share and utilization, clock insertion and skew, chain balance, memory
test on a netlist), each seen to fail on a planted fault.

Open: each open sign-off item stands in `signoff/pending` with its figure,
and `doc/design_review.rst` lists the open weaknesses. The cell count is far
above the planned 50,000. The macros' clock pins arrive up to 122 ps after
the earliest register, over the project's own bound.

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
