# Kurnool-TGL

Kurnool-TGL is the device-side task launcher of a data-center GPU front end.
Kernels enqueue child tasks that wait on up to eight other tasks' completions.
The block holds 1,024 task slots, keeps each task's successor list in SRAM,
walks the list when a task completes, and sends a task to the workgroup
dispatcher once its last predecessor has completed. It is built flat in ASAP7
at 800 MHz with 20 SRAM macros. The specification is `doc/plan.rst`, and the
ports, packets and registers are in `doc/interface.rst`.

![Routed layout of the fourteenth pass: macros, channels and the wires of M3 to M7, drawn by flow/route_picture.py](runs/pictures/pass-14-routed.png)

Main holds the RTL of commit 45e12c3, which mends the wake-up order and the
launch rate with predecessors of review rows L7, L9 and L12: take stamps that
order first successors at the counter banks and in the queues, a retire
register per walker lane with two slot frees per cycle, a check queue of three
in front of the dependency engine whose head has its count set while the
engine checks the task before it, an allocation margin for unchecked names,
and an allocator that steers round a task-table bank whose write buffer is
full. Its layout is the fourteenth pass (`runs/pass-14.rst`), built by one
`make signoff` in a fresh clone with an empty build folder. The sign-off
command ended with SIGNOFF PASS: 28 checks passed and six were not
applicable. The four-state reset check passes again. Three of the project's
own checks fail and are listed in `signoff/pending`, so the design is not
signed off: the clock skew (81.3 ps between registers at SS against the own
bound of 60 ps), the final utilization (58.9% of the core against 52% +/- 5)
and the power split (clock network 4.51 mW against 4.5 mW, 96.04 mW in all).
`signoff run --release` was not run, since it allows no open item, so no
release is declared on main.

Release 1.1 (its run `runs/release-1-1.rst`, from commit a4c829a, RTL of
commit 00e23cf) still builds from that commit. Its RTL has two walker lanes
and launches 50.3% of cycles in a closed loop, its wake-up latency reaches
16 cycles when two first successors share a counter bank, and its shift
constraints leave the shift paths of the 9,056 registers behind clock gates
without a check, so it does not meet the requirements in those cases. RTL
freeze is declared at commit d0258fa (see "RTL freeze" in `doc/plan.rst`),
with later changes that each name their reason.

## Targets and measured results

Every fourteenth-pass figure comes from that run (`runs/pass-14.rst`): the
sign-off command's run that wrote `runs/signoff.csv`, and the project's own
checks of the same build. The bench figures come from the sign-off
command's bench check on the RTL of commit 45e12c3 with the testbench of
commit dd14d07. Every release 1.1
figure comes from the release 1.1 run (commit a4c829a, RTL of commit
00e23cf), except its closed-loop launch rate and its wake-up case, which
come from the cases of `runs/launch-cases.rst`. The memory macros have only
typical views, so every slack through a macro and the power figures are
estimates.

| Target | Specification | Fourteenth pass (main) | Release 1.1 | Source |
|---|---|---|---|---|
| Clock, setup | 800 MHz, SS 0.63 V 100 C | +13.6 ps at SS in func, capture and bist; +853 ps in shift | +18.4 ps; +861 ps in shift | sign-off slack |
| Clock, hold | every mode at SS, TT and FF | +3.6 ps worst (FF) in every mode, shift included, +10.3 ps at TT, +16.7 ps at SS | +5.8 ps (FF), +12.9 ps at TT; shift left the registers behind clock gates without a check | sign-off slack |
| Launch rate | one per cycle | 100% in four judged closed loops: an enqueue without predecessors in every cycle (4,000 in 4,000 cycles), 64 chains of 15 tasks (the first 896 launches in 896 cycles), one enqueue in four and one in two naming a running task (5,999 launches in 6,000 cycles each, the other cycle with no launchable task, `enq_ready` high throughout); `launch_rate_pct` is the lowest of the four. With every enqueue naming a running task, 4,520 in 6,000 cycles (75.3%, measured, not judged) | 50.3% in the plain loop | bench `+test=workload` |
| Decrement rate | one per lane per cycle | 100% | 100% | bench `+test=workload` |
| Wake-up latency | 10 cycles | 10 with no more than n + 1 completions taken in any n cycles, including a pair and a third completion for every ordered pair of counter banks at each priority (row L8's two pairs lie outside that rule) | 10 in the bench, 16 in that case | bench `+test=latency` |
| Memory test session | under 20,000 cycles | 5,141 | 5,141 | bench `+test=bist` |
| March session on the final netlist | passes | passes, with 20 of 20 planted bad bits reported with their macro index | the same | `make bist-sweep-netlist` |
| Mutants caught | 85% of all, 70% in control | 96.7% (29 of 30; the survivor is equal to the design, see below) and 100% (20 of 20) | 96.7% and 90% | sign-off mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches (written exclusions) | 100% and 100% | sign-off coverage |
| Cells | about 50,000 placed | 89,852 synthesized, 91,435 standard cells at the end | 73,787, 75,368 | sign-off size, `make check-cells`, `doc/plan.rst` "Size as built" |
| Scan | 16 chains within 2% | 729 to 730 flip-flops, 0.14% apart | 655 to 656, 0.15% | `make check-chains` |
| SLVT share | at most 25% | 10.55% | 6.7% | `make check-cells` |
| Utilization (own check: 52% +/- 5 at the end) | 52% at the start | **59.4% of the core by cells, taps and macros, 58.9% by the floorplan check (missed)** | 54.8% | `make check-cells`, `make check-floorplan-final` |
| Outline | 1.6:1, long side east-west | 266.4 x 166.5 um (44,356 um2) | the same | sign-off figures |
| Clock edges | sharp (sign-off's 60 ps at TT) | 47.1 ps at TT | 38.0 ps | sign-off clocks |
| Port register skew | sign-off's bound | 31.2 ps at SS (bound 62.5 ps) | 23.1 ps | sign-off clocks |
| Clock skew (own bound: 60 ps, the plan's "Clocking" section) | | **81.3 ps between registers at SS, 76.3 ps from macro pins to registers; 65.8 and 61.7 ps at FF (missed)** | 59.7 and 59.6 ps at SS; 47.0 and 44.2 ps at FF | `make check-clock` |
| Clock insertion (own bound: mean at most 350 ps at SS) | | mean 337.9 ps at SS, latest 386.8 ps | 326.7 ps, 359.7 ps | `make check-clock` |
| Hold cells | | 2,367 in the final netlist | 1,971 (888 on scan inputs) | `scripts/power_split` |
| Slew and capacitance | 320 ps at every pin | no pin over (sign-off electrical, 25 of 25 items) | 271 ps | sign-off electrical |
| Routing | clean | 0 opens, 0 shorts, 0 rule violations | the same | sign-off routing |
| DRC and LVS | clean | pass (no rule beyond those that stock blocks break) | the same | sign-off drc, lvs |
| Static IR drop | at most 3% per rail | 2.22% worst rail (15.5 mV) | 1.52%, 2.05% | sign-off ir |
| Power | | 96.04 mW in the workload at TT: macros 62.93 mW by their Liberty and 22.40 mW that sign-off adds as the specification's macro power, **clock network 4.51 mW (1,289 clock buffers 4.16, 576 clock gates 0.35; own bound 4.5 mW, missed)**, flip-flops 2.96 mW, other logic 3.21 mW, hold buffers 0.03 mW | 93.62 mW: macros 62.89 and 22.40 mW, clock network 4.16 mW, flip-flops 2.28 mW, other logic 1.87 mW, hold buffers 0.02 mW | sign-off power, split by `scripts/power_split` |
| Comparison with the RTL | | every register and macro input equal | the same | sign-off rtl |

## Status

Closed: the full-size RTL with all 20 macros; the testbench and reference
model (twelve runs, all passing); the two protocol models; the constraints for
the four modes, with shift timing the registers behind clock gates; the flow
from synthesis to GDS with scan, a clock tree built from the plan, global
routing without overflow and with detoured clock nets mended, detailed
routing to convergence, an ECO stage on the routed database and the hand-off
views; the fixes of review rows D2, D6, D7, D8, D9, D10 and D11, C1, C2, C6,
C8 and C9, L1 to L6, L7 (its first case), L9 and L12; coverage and mutants in CI; the project's own
checks, each seen to fail on a planted fault; the pin order (`doc/pins.rst`)
and the test note (`doc/test.rst`) from the fourteenth pass's final database.

Open on the fourteenth pass, listed in `signoff/pending` with its figure and
cause. The clock skew is 81.3 ps between registers at SS against the own
bound of 60 ps, because the check queue's registers sit early on their own
clock gate and the ECO stage's threshold swaps stopped at 80.1 ps within the
setup and hold floors (the thirteenth pass met it at 57.6 ps). The final
utilization of the own floorplan check is 58.9% of the core against 52% +/- 5
(57.4% on the placed database, which CI checks),
because the repairs of rows L7, L9 and L12 raised synthesis from 82,306 to
89,852 cells inside the specification's outline. A trial that made the
placer's timing-driven repair virtual gave 58.7% at placement against 57.9%
and was dropped. The power split's clock network is 4.51 mW against 4.5 mW,
and the whole 96.04 mW against 95.56 mW.

These weaknesses stand. Review row L8, two pairs of one priority in
consecutive cycles, lies outside the wake-up limit as the interface now
states it (no more than n + 1 completions in any n consecutive cycles) and
can still park a first successor until cycle 15. Two lanes retire at most
2/3 completions a cycle, so the plan offers only four. The named closed loops
of `+test=workload` count a cycle without a launch as the workload's when no
task had been launchable for 20 cycles, since with predecessors a cycle can
pass with nothing ready. On seed 5 (not the sign-off seed) the loop with one
enqueue in two named misses once: a task parked in the ready bitmap was read
back twice, and a cycle passed without a launch while it was launchable. With
every enqueue naming a running task the block launches 75.3% of cycles,
because the dependency engine makes one check a cycle at best. A stamp more
than three cycles old (a completion that waited in the completion queue) can
be ordered wrongly, which costs order only. A new walk's first successor can
wait behind the previous walk's last successor in the lane's crossbar
register. The global route stage's second route is a whole one, so it moves
other wires too. The detailed router's last count can miss a marker that its
own checker finds, as on the sixth pass, and no flow stage checks for that.
The place stage leaves a constant net with the name of a port, which the ECO
stage renames. `doc/design_review.rst` lists the open weaknesses, among them
the cell count, far above the planned 50,000.

Mutants: 29 of 30 caught over all modules and 20 of 20 in control logic, one
more control mutant proved equal to the design by the sign-off command. The
survivor, bit 0 of a walker lane's second-place take stamp stuck at 1 in the
branch that keeps its value, cannot change an output. The second place is
empty whenever that branch is taken, its stamp is read only while it is full,
and each branch that fills it also writes the stamp. This rests on reading
the code, not on a proof run.

CI runs `make ci`: the sign-off source checks (lock, design, bench, mutants,
coverage) beside the flow through placement, then the early sign-off, the
floorplan check and the power split's fault case. The floorplan check on the
placed database fails on its utilization item (57.4% against 52% +/- 5 on the
fourteenth pass), and CI passes that failure only because `signoff/pending`
lists it (`scripts/listed_misses`, seen to fail on the unlisted rotated macro
of the fault case). Any other failed item, or the same item without its row,
fails CI. CI took 1,299 s (21.7 minutes) on the landing of commit
5f0eeab, the first whose place stage removes the synthesis buffers ahead of
global placement, against the 20 minutes aimed at; it took 51 minutes on the
landing before that change, when global placement took about 22 minutes, 13
of them in the placer's rebuffering of those buffers on one core
(`runs/placement-time.rst`). Later landings took from 1,330 s to 1,665 s
(22 to 28 minutes), so the time also varies with the CI machine's load. On commit 53ae782, `.ci/run` with an empty `HOME`
passed in 16 minutes on the machine that built the twelfth pass.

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
