# Kurnool-TGL

Kurnool-TGL is the device-side task launcher of a data-center GPU front end.
Kernels enqueue child tasks that wait on up to eight other tasks' completions.
The block holds 1,024 task slots, keeps each task's successor list in SRAM,
walks the list when a task completes, and sends a task to the workgroup
dispatcher once its last predecessor has completed. It is built flat in ASAP7
at 800 MHz with 20 SRAM macros. The specification is `doc/plan.rst`, and the
ports, packets and registers are in `doc/interface.rst`.

![Routed layout of the release run, the same picture as the seventh full pass's: macros, channels and the wires of M3 to M7, drawn by flow/route_picture.py](runs/pictures/full-pass-7-routed.png)

This is release 1.0, and the design is signed off. The release run
(`runs/release-run.rst`), one uninterrupted `make signoff` from a clean
checkout of commit b56034f with an empty build folder, ended with SIGNOFF
PASS from the sign-off command (28 checks passed, six not applicable) in all
four modes at SS, TT and FF, and every one of the project's own checks
passed on the same build. `signoff run --release` on that build gave
SIGNOFF PASS (29 passed, five not applicable). `signoff/pending` is empty. The RTL is that of commit
00e23cf. RTL freeze is declared at commit d0258fa (see "RTL
freeze" in `doc/plan.rst`), with later changes that each name their reason.

## Targets and measured results

Every figure comes from the release run (commit b56034f, RTL of commit
00e23cf): the sign-off command's run that wrote `runs/signoff.csv`, and the
project's own checks of the same build. Each figure is the same as on the
seventh full pass (`runs/full-pass-7.rst`). The
memory macros have only typical views, so every slack through a macro and
the power figures are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup | 800 MHz, SS 0.63 V 100 C | +13.4 ps at SS in func, capture and bist; +751 ps in shift | sign-off slack |
| Clock, hold | every mode at SS, TT and FF | +5.2 ps worst (FF), +10.2 ps at TT | sign-off slack |
| Launch rate | one per cycle | 100% | bench `+test=workload` |
| Decrement rate | one per lane per cycle | 100% | bench `+test=workload` |
| Wake-up latency | 10 cycles | 10 | bench `+test=latency` |
| Memory test session | under 20,000 cycles | 5,141 | bench `+test=bist` |
| March session on the final netlist | passes | passes, with 20 of 20 planted bad bits reported with their macro index | `make bist-sweep-netlist` |
| Mutants caught | 85% of all, 70% in control | 96.7% and 90% | sign-off mutants |
| Coverage | 90% of lines and branches | 100% and 100% (written exclusions) | sign-off coverage |
| Cells | about 50,000 placed | 73,787 synthesized, 79,042 standard cells placed at the end | sign-off size, `make check-cells`, `doc/plan.rst` "Size as built" |
| Scan | 16 chains within 2% | 655 to 656 flip-flops, 0.15% apart | `make check-chains` |
| SLVT share | at most 25% | 6.9% | `make check-cells` |
| Utilization | 52% at the start | 53.1% of the frozen core by the netlist that placement starts from, 56.4% at the end | `doc/plan.rst`, `make check-cells` |
| Outline | 1.6:1, long side east-west | 266.4 x 166.5 um (44,356 um2) | sign-off figures |
| Clock edges | sharp (sign-off's 60 ps at TT) | 45.3 ps at TT | sign-off clocks |
| Port register skew | sign-off's bound | 32.1 ps at SS (bound 62.5 ps) | sign-off clocks |
| Clock skew (own bound 100 ps at release 1.0) | | 96.6 ps between registers at SS, 65.2 ps from macro pins to registers; 70.3 and 51.1 ps at FF | `make check-clock` |
| Slew and capacitance | 320 ps at every pin | 270 ps worst at SS, no pin over | sign-off electrical |
| Routing | clean | 0 opens, 0 shorts, 0 rule violations | sign-off routing |
| DRC and LVS | clean | pass (no rule beyond those that stock blocks break) | sign-off drc, lvs |
| Static IR drop | at most 3% per rail | 1.51% on VDD (10.6 mV), 2.18% on VSS (15.3 mV) | sign-off ir |
| Power | | 95.56 mW in the workload at TT: macros 62.89 mW by their Liberty and 22.40 mW that sign-off adds as the specification's macro power, clock network 6.10 mW (1,953 clock buffers 5.76, 596 dummy loads 0.25, 220 clock gates 0.09), flip-flops 2.28 mW, other logic 1.84 mW, hold buffers 0.05 mW | sign-off power, split by `scripts/power_split` |
| Comparison with the RTL | | every register and macro input equal | sign-off rtl |

## Status

Work in progress on main, toward release 1.1: the clock stage builds a
designed tree (the plan's "Clocking" section, run record
`runs/clock-tree-design.rst`), global placement holds the test inputs at 0 so
that its net weights see the real paths, the chains follow the clock tree's
branches and leaves, hold is repaired only once the tree is built, and the
ECO stage swaps clock drivers' threshold voltages to narrow the routed skew
and data cells' to bring setup to 15 ps (`runs/clock-skew-eco.rst`).

The ninth pass (`runs/pass-9.rst`), one `make signoff` from a clean checkout
of commit 47b8211 with an empty build folder, ended with SIGNOFF PASS from
the sign-off command (28 checks passed), but two of the project's own checks
failed, so it is no release. Against release 1.0 it gives 94.58 mW in the
workload at TT (95.56 mW), the clock network 5.11 mW (6.10 mW: 1,071 clock
buffers, no dummy loads, 482 gates), 2,281 hold cells (5,058), a mean
register insertion of 321.9 ps at SS (431.6 ps), setup +19.7 ps at SS
(+13.4 ps) and hold +5.0 ps at FF (+5.2 ps). It misses two of release 1.1's
targets: the clock network's 4.5 mW, and the plan's 60 ps of register and
macro-to-register skew at SS, at 75.0 ps and 74.8 ps on the extracted layout
(96.6 ps and 65.2 ps at release 1.0). Two clock nets that the global router
detoured reached eleven leaf buffers 11 to 37 ps late, which the ECO stage's
swaps could only partly take back. That is the second attempt at the skew (the
eighth pass, 60.1 ps and 62.1 ps, was the first) and the first measured
figure of the clock network's power, so neither miss is listed in
`signoff/pending` yet. Main now holds the next attempt at each, judged on
the ninth pass's databases and not yet run through a whole pass
(`runs/clock-after-pass-9.rst`): the global route stage gives a detoured
clock net's far loads a driver of their own and repairs in a session of its
own, and the clock stage takes the builder's 255 leaf buffers from `BUFx16f`
to `BUFx8`. Together they read 63.1 ps of skew on the global route (85.5 ps
on the ninth pass) and +31.0 ps of setup after that stage's repair (-4.1 ps),
and the smaller leaves would bring the clock network to about 4.2 mW by
estimate. Release 1.0 (commit b56034f) therefore stays the
current release, and the table above gives its figures. The project's clock
check now holds the new plan's bounds (60 ps of skew, 350 ps of mean
insertion at SS), which release 1.0's layout misses.

Closed: the full-size RTL with all 20 macros; the testbench and reference
model (twelve runs, all passing); the two protocol models; the constraints for
the four modes; the flow from synthesis to GDS with scan, a clock tree that
meets the clock slew limit, global routing without overflow, detailed routing
to convergence, an ECO stage on the routed database and the hand-off views;
the new outline from 52% utilization; the fixes of review rows D2, D6, D7, D8,
D9, D10 and D11; coverage and mutants in CI; the project's own checks, each
seen to fail on a planted fault; sign-off by one uninterrupted `make signoff`
from an empty build folder (the release run); the release sign-off on
its build; the pin
order (`doc/pins.rst`) and the test note (`doc/test.rst`) from the release
run's final database.

Open at release 1.0: nothing in `signoff/pending`. These weaknesses stand.
The own clock check passes with 3.4 ps to spare, and the cause of the routed
skew (inner gated-tree nets that the clock stage does not split) is traced
but not fixed (`runs/clock-skew-routed.rst`). The detailed router's last
count can miss a marker that its own checker finds, as on the sixth pass,
and no flow stage checks for that. The place stage leaves a constant net
with the name of a port, which the ECO stage renames. `doc/design_review.rst`
lists the open weaknesses, among them the cell count, far above the planned
50,000.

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
(`runs/placement-time.rst`). The landing of commit b56034f, whose CI inputs
differ from those of 5f0eeab only in the ECO stage, which CI does not run,
and the emptied pending list, took 1,665 s (27.8 minutes), so the time
also varies with the CI machine's load.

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
