# Kurnool-TGL

Kurnool-TGL is the device-side task launcher of a data-center GPU front end.
Kernels enqueue child tasks that wait on up to eight other tasks' completions.
The block holds 1,024 task slots, keeps each task's successor list in SRAM,
walks the list when a task completes, and sends a task to the workgroup
dispatcher once its last predecessor has completed. It is built flat in ASAP7
at 800 MHz with 20 SRAM macros. The specification is `doc/plan.rst`, and the
ports, packets and registers are in `doc/interface.rst`.

![Routed layout of the release 1.1 run (the tenth pass): macros, channels and the wires of M3 to M7, drawn by flow/route_picture.py](runs/pictures/release-1-1-routed.png)

This is release 1.1, and the design is signed off. The release 1.1 run
(`runs/release-1-1.rst`, the tenth pass), one uninterrupted `make signoff`
from a clean checkout of commit a4c829a with an empty build folder, ended
with SIGNOFF PASS from the sign-off command (28 checks passed, six not
applicable) in all four modes at SS, TT and FF, and every one of the
project's own checks passed on the same build. `signoff run --release` on
that build gave SIGNOFF PASS (29 passed, five not applicable).
`signoff/pending` is empty. The RTL is that of commit 00e23cf, the same as
release 1.0's. RTL freeze is declared at commit d0258fa (see "RTL freeze" in
`doc/plan.rst`), with later changes that each name their reason.

Release 1.1 rebuilds the clock tree from the plan's "Clocking" section in
`doc/plan.rst`. The function, the RTL, the outline, the macro placement, the
pins and the power grid are those of release 1.0. Against release 1.0 it
takes the clock network from 6.10 to 4.16 mW, the hold cells from 5,058 to
1,971 and the register skew at SS from 96.6 to 59.7 ps. Release 1.0 (its
release run, `runs/release-run.rst`, from commit b56034f) still builds from
that commit, and its figures stand beside release 1.1's below.

## Targets and measured results

Every release 1.1 figure comes from the release 1.1 run (commit a4c829a,
RTL of commit 00e23cf): the sign-off command's run that wrote
`runs/signoff.csv`, and the project's own checks of the same build. Every
release 1.0 figure comes from the release run (commit b56034f). The memory
macros have only typical views, so every slack through a macro and the power
figures are estimates.

| Target | Specification | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Clock, setup | 800 MHz, SS 0.63 V 100 C | +18.4 ps at SS in func, capture and bist; +861 ps in shift | +13.4 ps; +751 ps in shift | sign-off slack |
| Clock, hold | every mode at SS, TT and FF | +5.8 ps worst (FF), +12.9 ps at TT | +5.2 ps (FF), +10.2 ps at TT | sign-off slack |
| Launch rate | one per cycle | 100% | 100% | bench `+test=workload` |
| Decrement rate | one per lane per cycle | 100% | 100% | bench `+test=workload` |
| Wake-up latency | 10 cycles | 10 | 10 | bench `+test=latency` |
| Memory test session | under 20,000 cycles | 5,141 | 5,141 | bench `+test=bist` |
| March session on the final netlist | passes | passes, with 20 of 20 planted bad bits reported with their macro index | the same | `make bist-sweep-netlist` |
| Mutants caught | 85% of all, 70% in control | 96.7% and 90% | 96.7% and 90% | sign-off mutants |
| Coverage | 90% of lines and branches | 100% and 100% (written exclusions) | the same | sign-off coverage |
| Cells | about 50,000 placed | 73,787 synthesized, 75,368 standard cells at the end | 73,787, 79,042 | sign-off size, `make check-cells`, `doc/plan.rst` "Size as built" |
| Scan | 16 chains within 2% | 655 to 656 flip-flops, 0.15% apart | the same | `make check-chains` |
| SLVT share | at most 25% | 6.7% | 6.9% | `make check-cells` |
| Utilization | 52% at the start | 53.1% of the frozen core by the netlist that placement starts from, 54.8% at the end | 53.1%, 56.4% | `doc/plan.rst`, `make check-cells` |
| Outline | 1.6:1, long side east-west | 266.4 x 166.5 um (44,356 um2) | the same | sign-off figures |
| Clock edges | sharp (sign-off's 60 ps at TT) | 38.0 ps at TT | 45.3 ps | sign-off clocks |
| Port register skew | sign-off's bound | 23.1 ps at SS (bound 62.5 ps) | 32.1 ps | sign-off clocks |
| Clock skew (own bound: 60 ps from the plan's "Clocking" section since release 1.1, 100 ps at release 1.0) | | 59.7 ps between registers at SS, 59.6 ps from macro pins to registers; 47.0 and 44.2 ps at FF | 96.6 and 65.2 ps at SS; 70.3 and 51.1 ps at FF | `make check-clock` |
| Clock insertion (own bound: mean at most 350 ps at SS since release 1.1) | | mean 326.7 ps at SS, latest 359.7 ps | 431.6 ps, 488.8 ps | `make check-clock` |
| Hold cells | | 1,971 in the final netlist (888 on scan inputs) | 5,058 | `make clock-census` |
| Slew and capacitance | 320 ps at every pin | 271 ps worst at SS, no pin over | 270 ps | sign-off electrical |
| Routing | clean | 0 opens, 0 shorts, 0 rule violations | the same | sign-off routing |
| DRC and LVS | clean | pass (no rule beyond those that stock blocks break) | the same | sign-off drc, lvs |
| Static IR drop | at most 3% per rail | 1.52% on VDD (10.6 mV), 2.05% on VSS (14.4 mV) | 1.51%, 2.18% | sign-off ir |
| Power | | 93.62 mW in the workload at TT: macros 62.89 mW by their Liberty and 22.40 mW that sign-off adds as the specification's macro power, clock network 4.16 mW (1,116 clock buffers 3.89, no dummy loads, 482 clock gates 0.26), flip-flops 2.28 mW, other logic 1.87 mW, hold buffers 0.02 mW | 95.56 mW: macros 62.89 and 22.40 mW, clock network 6.10 mW (1,953 clock buffers 5.76, 596 dummy loads 0.25, 220 clock gates 0.09), flip-flops 2.28 mW, other logic 1.84 mW, hold buffers 0.05 mW | sign-off power, split by `scripts/power_split` |
| Comparison with the RTL | | every register and macro input equal | the same | sign-off rtl |

## Status

Release 1.1 is the current release; main holds no flow change beyond it.
Its record (`runs/release-1-1.rst`) has the before-and-after table of
release 1.0 against 1.1 (power by group, clock buffers by kind, dummy loads,
hold cells by stage, insertion, skew at both corners, setup and hold, cells,
wire length and routing time). The skew target was met at its third attempt
(the eighth pass's 60.1 and 62.1 ps, the ninth pass's 75.0 and 74.8 ps,
`runs/pass-8.rst` and `runs/pass-9.rst`), and the clock network's power at
its second measured attempt (the ninth pass's 5.11 mW).

Closed: the full-size RTL with all 20 macros; the testbench and reference
model (twelve runs, all passing); the two protocol models; the constraints for
the four modes; the flow from synthesis to GDS with scan, a clock tree built
from the plan, global routing without overflow and with detoured clock nets
mended, detailed routing to convergence, an ECO stage on the routed database
and the hand-off views; the new outline from 52% utilization; the fixes of
review rows D2, D6, D7, D8, D9, D10 and D11 and C1, C2, C6, C8 and C9;
coverage and mutants in CI; the project's own checks, each seen to fail on a
planted fault; sign-off of both releases by one uninterrupted `make signoff`
from an empty build folder and `signoff run --release` on its build; the pin
order (`doc/pins.rst`) and the test note (`doc/test.rst`) from the release
1.1 run's final database.

Open at release 1.1: nothing in `signoff/pending`. These weaknesses stand.
The register skew at SS is 59.7 ps against the bound of 60 ps, 0.3 ps
inside, and the ECO stage's swaps stopped 4.7 ps short of their own aim of
55 ps; only the routed extraction shows the skew, so a change that moves a
clock wire can take it past the bound (review row C5). The global route
stage's second route is a whole one, so it moves other wires too. The
detailed router's last count can miss a marker that its own checker finds,
as on the sixth pass, and no flow stage checks for that. The place stage
leaves a constant net with the name of a port, which the ECO stage renames.
`doc/design_review.rst` lists the open weaknesses, among them the cell
count, far above the planned 50,000.

Mutants: 29 of 30 caught over all modules and 18 of 20 in control logic. The
two control survivors are slot-table mutants that only leave a slot
completing instead of free, which no port can see (review row D12). The third
holds the completion queue's clock-gate enable at 1, which an induction proof
finds equal to the design. The own check `make idle-clocks` catches it.

CI runs `make ci`: the sign-off source checks (lock, design, bench, mutants,
coverage) beside the flow through placement, then the early sign-off, the
floorplan check and the power split's fault case. CI took 1,299 s (21.7 minutes) on the landing of commit
5f0eeab, the first whose place stage removes the synthesis buffers ahead of
global placement, against the 20 minutes aimed at; it took 51 minutes on the
landing before that change, when global placement took about 22 minutes, 13
of them in the placer's rebuffering of those buffers on one core
(`runs/placement-time.rst`). Later landings took from 1,330 s to 1,665 s
(22 to 28 minutes), so the time also varies with the CI machine's load.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges every result (`signoff help`)
- OpenROAD and Yosys (with its built-in `read_slang`)
- Verilator for the bench, Icarus Verilog for four-state simulation
- KLayout for pictures and the GDS
- OpenROAD-flow-scripts' ASAP7 platform, found through `$FLOW_HOME`
- `rumur`, the Murphi model checker (`apt-get install rumur`), for `make model`

## Use

    make ci                 # the test command: source checks, bench, mutants, flow through placement, floorplan check, power split fault case
    make place              # synthesis, floorplan, power grid, placement with scan
    make cts                # clock tree and repair
    make signoff            # every stage to the GDS, then the sign-off run, the views and the own checks
    make xcheck             # short four-state Icarus run of the RTL
    make check-clock        # clock insertion delay and skew at both corners (also check-cells, check-chains)
    make power-split        # power by group from the sign-off run's power check, with release 1.1's bounds
    make clock-census       # clock cells by kind and hold cells at each saved stage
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
