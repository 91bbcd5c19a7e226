# Kurnool-TGL

Kurnool-TGL is the device-side task launcher of a data-center GPU front end.
Kernels enqueue child tasks that wait on up to eight other tasks' completions.
The block holds 1,024 task slots, keeps each task's successor list in SRAM,
walks the list when a task completes, and sends a task to the workgroup
dispatcher once its last predecessor has completed. It is built flat in ASAP7
at 800 MHz with 20 SRAM macros. The specification is `doc/plan.rst`, and the
ports, packets and registers are in `doc/interface.rst`.

![Routed layout of the second full pass: macros, channels and the wires of M3 to M7, drawn by flow/route_picture.py](runs/pictures/full-pass-2-routed.png)

The design is not signed off. RTL freeze is declared at commit d0258fa
(see "RTL freeze" in `doc/plan.rst`), with five later changes that each name
their reason (review rows D2, D7, D10 and D11, and the memory-test result gate).
The second full pass reached a routed layout with no router violation, and the
sign-off command was run on it (`runs/full-pass-2.rst`). The ECO stage mends
hold, setup and slew by threshold-voltage swaps, which keep every wire, and
reroutes only what swaps cannot mend (`runs/eco-vt-swap.rst`). The fifth full
pass, one `make signoff` from an empty build folder with the D10 RTL
(`runs/full-pass-5.rst`), routed with no violation and met setup (+12.0 ps)
and, after its swaps, hold (+5.1 ps), but left 9 pins on one 64-load net a
few picoseconds over the slew limit. Its reroute for them would have run
past the end of the session and was stopped, so no whole run has written
`runs/signoff.csv` yet. Its placement netlist is proved equal to the RTL by
the sign-off rtl check (`runs/rtl-compare-d10.rst`). The sixth pass, from an
empty build folder, takes the clock stage's fix for review row D6
(`runs/clock-skew-d6.rst`) and stands before detailed routing
(`runs/full-pass-6.rst`). The
misses stand in `signoff/pending`.

## Targets and measured results

"Pass 2" figures come from the sign-off command on the second pass's routed
layout without its ECO stage (RTL of commit adfad4f, final stage of commit
2c7bb6b, `runs/full-pass-2.rst`). "After the ECO swaps" figures come from the
ECO stage of commit b5dfe14 on that layout (`runs/eco-vt-swap.rst`). Bench,
coverage and mutant figures come from the RTL of commit 00e23cf (the D10
change), by `signoff run --only design,bench,mutants,coverage`. The memory macros have only typical views, so every
slack and the power figures are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup | 800 MHz, SS 0.63 V 100 C | +21.0 ps at SS in func and capture, +26.7 ps in bist (pass 2) | sign-off slack |
| Clock, hold | every mode at SS, TT and FF | -2.5 ps at SS, -0.3 ps at TT, -1.2 ps at FF on 2 to 7 endpoints (pass 2, no ECO); +2.5 ps worst after the ECO swaps on the same layout | sign-off slack |
| Launch rate | one per cycle | 100% | bench `+test=workload` |
| Decrement rate | one per lane per cycle | 100% | bench `+test=workload` |
| Wake-up latency | 10 cycles | 10, including paired completions in one pool bank with an append in flight (review row D11) | bench `+test=latency` |
| Memory test session | under 20,000 cycles | 5,141 | bench `+test=bist` |
| March session on the final netlist | passes | passes with 20 of 20 bad bits on full pass 1's netlist; not run on a later one | `make bist-sweep-netlist` |
| Mutants caught | 85% of all, 70% in control | 97% (29 of 30) and 90% (18 of 20) on the RTL of this commit | sign-off mutants |
| Coverage | 90% of lines and branches | 100% and 100% (written exclusions) | sign-off coverage |
| Cells | about 50,000 placed | 73,816 synthesized (pass 3), 80,403 standard cells after global-route repair (pass 2) | `doc/plan.rst`, "Size as built" |
| Scan | 16 chains within 2% | 651 to 652 flip-flops (pass 2) | `scripts/check_floorplan` |
| SLVT share | at most 25% | 5.9% (pass 2) | flow report |
| Utilization | 52% at the start | 53.2% placed, 56.6% after global-route repair (pass 2) | `scripts/check_floorplan`, flow report |
| Outline | 1.6:1, long side east-west | 266.4 x 166.5 um (44,356 um2) | `doc/plan.rst` |
| Clock edges | sharp (sign-off's 60 ps at TT) | 40.2 ps at TT (pass 2) | sign-off clocks |
| Clock skew (own bound 100 ps) | | registers 90.9 ps, macro pins to registers 158.7 ps at SS (pass 5, clock stage); 70.8 and 70.3 ps with the clock-stage fix on the same placement (`runs/clock-skew-d6.rst`) | `make check-clock` |
| Slew | 320 ps at every pin | 2 pins at 322.2 ps at SS (pass 2, no ECO); 307.3 ps worst after the ECO swaps | sign-off electrical |
| Routing, DRC and LVS | clean | pass (pass 2, with the router's patches kept) | sign-off routing, drc, lvs |
| Static IR drop | at most 3% per rail | 1.56% on VDD (10.9 mV), 2.06% on VSS (14.4 mV) (pass 2, with its output port nets renamed) | sign-off ir |
| Comparison with the RTL | | 4 of 10,603 registers differ (pass 2, before the D10 change); all 10,599 registers and 2,156 macro inputs proved equal on the fifth pass's placement netlist after it (`runs/rtl-compare-d10.rst`) | sign-off rtl |

## Status

Closed: the full-size RTL with all 20 macros; the testbench and reference
model (twelve runs, all passing); the two protocol models; the constraints for
the four modes; the flow from synthesis to GDS with scan, a clock tree that
meets the clock slew limit, global routing without overflow, detailed routing
to convergence, an ECO stage on the routed database and the hand-off views;
the new outline from 52% utilization; the fixes of review rows D2, D7, D8, D9,
D10 and D11; coverage and mutants in CI; the project's own checks, each seen
to fail on a planted fault.

Open: the whole `make signoff` run; the clock skew over the project's own
bound of 100 ps (review row D6), whose clock-stage fix no full pass has
routed yet; the hand-off views, the pin order and the memory test on the
final netlist of a signed-off run; CI's time (below). `doc/design_review.rst` lists the open
weaknesses, among them the cell count, far above the planned 50,000.

Mutants: on the RTL of this commit, 29 of 30 caught over all modules and 18 of
20 in control logic. The two control survivors are slot-table mutants that
only leave a slot completing instead of free, which no port can see (review
row D12). The third holds the completion queue's clock-gate enable at 1, which
an induction proof finds equal to the design. The own check `make
idle-clocks` catches it.

CI runs `make ci`: the sign-off source checks (lock, design, bench, mutants,
coverage) beside the flow through placement, then the early sign-off and the
floorplan check. CI took 51 minutes on the landing before the place stage
removed the synthesis buffers ahead of global placement, against the 20
minutes aimed at. Global placement took about 22 of them, 13 in the placer's
rebuffering of those buffers, which runs on one core. Removing them first cut
900 s of global placement in a trial and left 16.5 ps more setup slack after
global routing (`runs/placement-time.rst`). No full pass has been routed with
that change yet.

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
