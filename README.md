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
(see "RTL freeze" in `doc/plan.rst`), with three later changes that each name
their reason. The first full pass from the frozen RTL reached the GDS and was
judged by the sign-off command in all four modes at the slow and fast corners
(`runs/full-pass-1.rst`). The second full pass, with the new outline, power
grid, placement spacing, clock stage and routing to convergence, is recorded in
`runs/full-pass-2.rst` as far as it got. The misses stand in `signoff/pending`.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup | 800 MHz, SS 0.63 V 100 C | sign-off -28.0 ps (full pass 1); +21.0 ps worst slack on the routed and extracted layout (full pass 2, flow's own extraction, before the ECO) | sign-off; `runs/full-pass-2.rst` |
| Clock, hold | every mode at FF | sign-off -1.1 ps (full pass 1); -1.2 ps on the routed and extracted layout before the ECO, which inserted 33 hold buffers (full pass 2) | sign-off; `runs/full-pass-2.rst` |
| Launch rate | one per cycle | 100% | bench `+test=workload` |
| Decrement rate | one per lane per cycle | 100% | bench `+test=workload` |
| Wake-up latency | 10 cycles | 10, also with an append in flight on the completed task's head (one case without a run is open, review row D11) | bench `+test=latency` |
| Memory test session | under 20,000 cycles | 5,141 | bench `+test=bist` |
| March session on the final netlist | passes | passes with 20 of 20 bad bits on full pass 1's netlist; not run on full pass 2 | `make bist-sweep-netlist` |
| Mutants caught | 85% of all, 70% in control | 100% (30 of 30) and 90% (18 of 20) | sign-off mutants |
| Coverage | 90% of lines and branches | 100% and 100% (four written exclusions) | sign-off coverage |
| Cells | about 50,000 placed | 73,308 synthesized, 80,403 standard cells after global-route repair (full pass 2) | `doc/plan.rst`, "Size as built" |
| Scan | 16 chains within 2% | 651 to 652 flip-flops (full pass 2) | `scripts/check_floorplan` |
| SLVT share | at most 25% | 5.9% (full pass 2, global route) | flow report |
| Utilization | 52% at the start | 53.2% placed, 56.6% after global-route repair (full pass 2) | `scripts/check_floorplan`, flow report |
| Outline | 1.6:1, long side east-west | 266.4 x 166.5 um (44,356 um2) | `doc/plan.rst` |
| Clock skew (own bound 100 ps) | | registers 105.5 ps at SS and 73.1 ps at FF, macro pins to registers 111.2 ps at SS (full pass 2, clock stage) | `make check-clock` |
| Slew | 320 ps at every pin | 43 pins over at SS (full pass 1); not measured on full pass 2 | sign-off electrical |
| Clock edges | sharp (sign-off's 60 ps at TT) | 221.8 ps at TT (full pass 1); 109.8 ps at SS at the worst sink, 4 sinks over 60 ps at SS (full pass 2, clock stage) | sign-off clocks; `runs/full-pass-2.rst` |
| Routing and DRC | clean | full pass 2: the router converged from 28,025 violations to 0 in five iterations; DRC and LVS not yet run on it | `runs/full-pass-2.rst` |
| Static IR drop | at most 3% per rail | sign-off 11.04% VDD, 9.60% VSS (full pass 1); new grid 1.43% VDD, 2.01% VSS in the project's own analysis, no sign-off figure yet | sign-off ir; `runs/power-grid.rst` |

"Full pass 1" is the run of `runs/full-pass-1.rst`, with the RTL of commit
d0258fa at the old outline of 280 x 175 um. "Full pass 2" is the run of
`runs/full-pass-2.rst`, with the RTL of commit adfad4f and the flow of commit
f242042, which finished detailed routing with no router violation and had
not yet reached the final stage. The bench, coverage and
mutant figures come from the RTL of commit adfad4f. The memory macros have
only typical views, so every slack and the power figures are estimates.

## Status

Closed: the full-size RTL with all 20 macros; the testbench and reference
model (twelve runs, all passing); the two protocol models; the constraints for
the four modes; the flow from synthesis to GDS with scan, a clock tree built
for the clock slew limit, global routing without overflow, an ECO stage on the
routed database and the hand-off views; the new outline from 52% utilization;
a power grid whose drop the project's own analysis puts at 2.01% on the worse
rail; the fixes of review rows D2 (wake-up latency with an append in flight),
D7 (the lane start's setup path) and D10 (flip-flop names for the comparison
with the RTL); coverage and mutants in CI; the project's own checks, each seen
to fail on a planted fault.

Open: full pass 2 finished detailed routing with no router violation but
had not reached the final stage, so none of its results has been judged by
the sign-off command, and the whole `make signoff` run
that writes `runs/signoff.csv` has not been made. Every sign-off miss of full
pass 1 therefore still stands in `signoff/pending`, with its figure and what
has changed since. The clock skew is over the project's own bound of 100 ps.
`doc/design_review.rst` lists the open weaknesses, among them the cell count,
far above the planned 50,000, and review row D11.

Mutants: 30 of 30 caught over all modules and 18 of 20 in control logic. The
two survivors are slot-table mutants that only leave a slot completing instead
of free, which no port can see (review row D12). A mutant that holds the
completion queue's clock-gate enable at 1 also changes no port; the own check
`make idle-clocks` catches it.

CI runs `make ci`: the sign-off source checks (lock, design, bench, mutants,
coverage) beside the flow through placement, then the early sign-off and the
floorplan check. It passed in 38.7 minutes from a clean clone at 6 threads at
commit 454b16c, against the 20 minutes aimed at; synthesis and the
timing-driven placement take 34 of them.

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
    make signoff            # every stage to the GDS, then the sign-off run, the views and the own checks
    make xcheck             # short four-state Icarus run of the RTL
    make check-clock        # clock insertion delay and skew at both corners (also check-cells, check-chains)
    make scan-shift         # a pattern through every scan chain of the final netlist
    make bist-sweep-netlist # the memory test and 20 bad bits on the final netlist
    make model              # the protocol models (outside CI)
    make bist-sweep         # a planted bad bit in each of the 20 macros
    make idle-clocks        # every idle register group has its clock gated off (with its fault case)
    make units              # cells by unit from a synthesis that keeps the hierarchy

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
