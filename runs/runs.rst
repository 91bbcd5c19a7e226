Runs
====

Each row is one flow run that decided something. Timing is at the SS corner
in func mode with placement parasitics and an ideal clock unless the stage
says otherwise. Hold is at the FF corner. Overflow is the global router's
total, and DRC is the detailed router's violation count.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, four lanes
     - before 48cd1b6
     - synthesis
     -
     -
     -
     -
     -
     - 22,459
     - synthesis-lanes.rst
   * - trial placement 1, two lanes
     - 48cd1b6
     - placement, then clock tree
     - -132.8
     - -7,925
     - 10.0
     -
     -
     - 23,001
     - trial-placement-1.rst
   * - trial placement 2
     - 33c6b1d
     - placement
     - -21.5
     - -92.2
     - 10.0
     -
     -
     - 22,889
     - trial-placement-2.rst
   * - trial placement 3 (CI, clean clone)
     - 61a78eb
     - placement
     - -53.1
     - -1,402
     - 9.9
     -
     -
     - 22,862
     - trial-placement-3.rst
   * - clock tree trials on placement 3
     - 61a78eb
     - clock tree and repair
     - -29.8
     - -789
     - 8.9
     -
     -
     - 23,949
     - clock-tree-balance.rst
   * - trial route of placement 3
     - 61a78eb
     - first detailed-routing iteration
     - -114.9 (global route)
     - -9,434
     - -33.2
     - 0
     - 36,192 (iteration 0)
     - 24,017
     - route-trial-1.rst
   * - full pass 1, frozen RTL
     - d0258fa
     - GDS and sign-off (two routing iterations)
     - -28.0 (extracted)
     - -1,908
     - -1.1
     - 0
     - 6,140
     - 23,689
     - full-pass-1.rst
   * - routability study at the new outline
     - d0258fa
     - placement and global route
     - -86.2
     - -6,568
     - 10.0
     - 0
     -
     - 22,760
     - routability.rst
   * - power grid study at the new outline
     - d0258fa
     - placement, grid analysis (1.43% VDD, 2.01% VSS)
     -
     -
     -
     -
     -
     -
     - power-grid.rst
   * - clock tree study on full pass 1's placement
     - d0258fa
     - clock tree, before repair
     - -166.5
     -
     - -87.1
     -
     -
     -
     - clock-tree-slew.rst
   * - ECO trial on full pass 1's routed database
     - d0258fa
     - ECO repair (rerouting not finished)
     - +5.0 (extracted)
     - 0.0
     - 5.1
     -
     -
     -
     - eco-trial-1.rst
   * - full pass 2, RTL after the freeze changes
     - adfad4f, flow of f242042
     - detailed routing, converged after five iterations
     - -29.7 (global route), 30.1 slack after repair
     - -214.0
     - 2.4
     - 0
     - 0 (router)
     - 24,028
     - full-pass-2.rst
   * - full pass 2, routed layout without its ECO, judged by sign-off
     - adfad4f, final stage of 2c7bb6b
     - sign-off (without ``--record``)
     - +21.0 (sign-off, SS)
     - 0.0
     - -1.2 (-2.5 at SS)
     - 0
     - 0 routing, 0 DRC outside the stock classes (with patches)
     - 24,028
     - full-pass-2.rst
   * - full pass 3, the D11 pool fix, hold 20 ps at global route
     - 74b806a, flow of 778a156
     - detailed routing, running when this table was written
     - -89.0 (global route), -13.7 after repair
     - -86.3
     - -1.5
     - 0
     -
     - 24,514
     - full-pass-3.rst
   * - ECO by threshold-voltage swaps on full pass 2's routed layout
     - adfad4f, ECO stage of this record's commit
     - ECO, final, sign-off of slack and electrical
     - +21.0 (sign-off, SS)
     - 0.0
     - +2.5 (sign-off, worst corner and mode)
     - 0
     - unchanged (no wire moved)
     - 24,028
     - eco-vt-swap.rst
   * - full pass 4, one make signoff from an empty folder, D11 RTL
     - 74b806a, flow of deaade7
     - ECO reroute, running when this table was written
     - -89.0 (global route), +15.1 after repair, -3.4 routed, +5.4 after swaps
     - -17.0 (routed)
     - +0.1 (routed), +0.3 after swaps
     - 0
     - 0 (router, six iterations)
     - 24,075
     - full-pass-4.rst
   * - sign-off rtl check on full pass 5's placement, D10 RTL
     - 00e23cf, flow of fbb1bfb
     - placement, judged by ``--only rtl``
     -
     -
     -
     -
     -
     - 22,808
     - rtl-compare-d10.rst
   * - full pass 5, fanout limit of 48 at global routing
     - 00e23cf, flow of 888d35c
     - global-route repair, stopped
     - -44.7 before repair, -503.4 after the fanout buffering
     - -609,797 (endpoint TNS)
     - -34.2 (before repair)
     - 0
     -
     -
     - global-route-fanout.rst
   * - global placement time trials on full pass 5's floorplan
     - 00e23cf, flow of fbb1bfb
     - placement
     - -3.2 as the stage is, -59.7 with ``remove_buffers`` first
     - -5.4, -580
     - +9.8, +10.1
     -
     -
     - 22,808, 22,776
     - placement-time.rst
   * - full pass 5, one make signoff from an empty folder, D10 RTL
     - 00e23cf, flow of fbb1bfb (295a2c1)
     - ECO reroute, stopped
     - -44.7 (global route), +29.4 after repair, +12.0 routed
     - 0.0 (routed)
     - +0.7 (routed), +5.1 after swaps
     - 0
     - 0 (router, six iterations)
     - 24,013
     - full-pass-5.rst
   * - clock stage with the D6 fix on full pass 5's placement
     - 00e23cf, flow of this record's commit
     - clock tree and repair
     - +15.6
     - 0.0
     - +8.4
     -
     -
     - 23,904
     - clock-skew-d6.rst
   * - full pass 6, from an empty folder, D10 RTL and the D6 clock fix
     - 00e23cf, flow of a86927d
     - global route, before detailed routing
     - +15.6 (clock stage), +14.2 after the global-route repair of a86927d
     - 0.0
     - +8.4 (clock stage), +10.0 (global route)
     - 0
     -
     - 23,953
     - full-pass-6.rst
   * - full pass 6's global route again at a slew target of 220 ps, in a copy of its build folder
     - 00e23cf, flow of c9ef6b9
     - global route
     - +14.2 after repair (the same at 260 ps)
     - 0.0
     - +10.0
     - 0
     -
     - 23,980
     - full-pass-6.rst
   * - the ``remove_buffers`` placement trial through the clock tree and global route
     - 00e23cf, flow of c9ef6b9 with ``remove_buffers`` first
     - global route
     - +48.4 (clock stage), +30.7 after the global-route repair
     - 0.0
     - +9.7
     - 0
     -
     - 23,949
     - placement-time.rst
   * - full pass 6, one make signoff, stages to the clock tree from an empty folder
     - 00e23cf, flow of c9ef6b9
     - sign-off: SIGNOFF FAIL on 1 routing marker; own clock check fails (108.9 ps skew)
     - +8.4 (sign-off, SS), -5.6 routed before the ECO swaps
     - 0.0
     - +5.0 (sign-off, FF), +2.3 at TT
     - 0
     - 0 (router, seven iterations); 1 routing marker at sign-off, DRC pass
     - 23,980
     - full-pass-6.rst
   * - clock stage with a repeater step on slow inner clock nets, on the seventh pass's placement
     - 00e23cf, flow of 5f0eeab with the trial step
     - clock tree and repair
     - +20.2 (+48.4 without the step)
     - 0.0
     - +9.2
     -
     -
     - 23,883
     - clock-skew-routed.rst
   * - full pass 7, make signoff from an empty folder, resumed from the ECO stage after its rename fix
     - 00e23cf, flow of 5f0eeab to routing, e43c236 from the ECO stage
     - sign-off: SIGNOFF PASS; every own check passes
     - +13.4 (sign-off, SS)
     - 0.0
     - +5.2 (sign-off, FF)
     - 0
     - 0 (router, eight iterations); 0 at sign-off
     - 23,949
     - full-pass-7.rst
   * - release run, one make signoff from a clean checkout and an empty folder
     - 00e23cf, flow of b56034f
     - sign-off: SIGNOFF PASS; every own check passes; release sign-off SIGNOFF PASS
     - +13.4 (sign-off, SS)
     - 0.0
     - +5.2 (sign-off, FF)
     - 0
     - 0 (router, eight iterations); 0 at sign-off
     - 23,949
     - release-run.rst
   * - clock stage trials toward release 1.1, on the release run's placement and on a new one
     - 00e23cf, flows of 2526804 to a0bc785 with the trial clock stages
     - clock tree and repair
     - +10.2 after repair, -190.2 before (last trial)
     - 0.0
     - -2.9 after repair (3 endpoints)
     -
     -
     - 23,361
     - clock-tree-design.rst
   * - pass 8, the designed clock tree, to the GDS (no sign-off run)
     - 00e23cf, flow of 9c9c5d9
     - final and GDS; workload fails on the netlist (review row C9); own clock check misses 60 ps by 0.1 and 2.1 ps
     - +6.1 routed, extracted (+4.4 after the global route's repair)
     - 0.0
     - +4.9 after the ECO swaps
     - 0
     - 0 (router, seven iterations)
     - 23,323
     - pass-8.rst
   * - clock skew and setup trials on the eighth pass: late gates moved at the clock stage, swaps on the routed layout
     - 00e23cf, flow of 4a36c7d with trial stages
     - clock tree (gate moves, dropped); ECO on the eighth pass's routed database (taken in 47b8211)
     - +15.5 routed, extracted, after swaps (+6.1 before)
     - 0.0
     - +5.0 after the swaps
     -
     -
     -
     - clock-skew-eco.rst
   * - pass 9, one make signoff from a clean checkout and an empty folder (candidate for release 1.1)
     - 00e23cf, flow of 47b8211
     - sign-off: SIGNOFF PASS; own clock check fails (skew 75.0 and 74.8 ps at SS) and the power split fails (clock network 5.11 mW)
     - +19.7 (sign-off, SS)
     - 0.0
     - +5.0 (sign-off, FF)
     - 0
     - 0 (router, five iterations); 0 at sign-off
     - 23,328
     - pass-9.rst
   * - clock trials on the ninth pass's databases: detoured clock nets mended after global routing, builder's leaf buffers taken to BUFx8
     - 00e23cf, flow of 0cf7a1a with trial stages, then of the commit of the record
     - global route and its repair in a session of its own (skew 85.5 to 63.1 ps on its parasitics with BUFx8 leaves, no overflow); clock tree and repair
     - +31.0 after the global route's repair with BUFx8 leaves (-4.1 on the ninth pass)
     - 0.0
     - +9.8 after the global route's repair
     -
     -
     -
     - clock-after-pass-9.rst
   * - pass 10, one make signoff from a clean checkout and an empty folder: the release 1.1 run
     - 00e23cf, flow of a4c829a
     - sign-off: SIGNOFF PASS, ``--release`` SIGNOFF PASS; every own check passes (skew 59.7 and 59.6 ps at SS, clock network 4.16 mW)
     - +18.4 (sign-off, SS)
     - 0.0
     - +5.8 (sign-off, FF)
     - 0
     - 0 (router, eight iterations); 0 at sign-off
     - 23,266
     - release-1-1.rst
   * - pass 11, the layout of the four-lane RTL: make groute and make signoff in one clone with an empty build folder, sign-off run twice on the same build
     - d319492, flow of eaf0076
     - sign-off: SIGNOFF FAIL (hold in shift at FF, -4.2 ps on five scan inputs); own checks fail: skew 90.1 ps at SS, clock network 4.90 mW, final utilization 57.1%
     - +15.4 (sign-off, SS)
     - 0.0
     - -4.2 (sign-off, shift, FF)
     - 0
     - 0 (router, eight iterations); 0 at sign-off
     - 24,434
     - pass-11.rst
   * - clock skew trials on the eleventh pass's and the twelfth pass's clock stage databases: far clock loads fed by a branch round the macros, then late leaf buffers upsized
     - d319492, flow of a00ab62 with a probe session
     - global route, branches or upsizing, global route again (branches: skew 102.8 to 136.2 ps and 105.0 to 133.5 ps; upsizing: 97.9 ps against 92.1 ps with the copies alone); not taken into the flow
     -
     -
     -
     -
     -
     -
     - clock-branch-trial.rst
   * - pass 12, gate delay buffers below the gates, BUFx8 gate leaves, a 10 ps input hold margin before routing: make cts, groute and route, then make signoff twice, in one clone with an empty build folder
     - d319492, flow of 15cfb6d
     - sign-off: SIGNOFF PASS; own checks pass but the clock check (skew 70.5 ps at SS, 54.7 ps at FF); clock network 4.28 mW, final utilization 57.0%
     - +27.7 (sign-off, SS)
     - 0.0
     - +5.3 (sign-off, FF)
     - 0
     - 0 (router, six iterations); 0 at sign-off
     - 24,389
     - pass-12.rst
   * - pass 13, RTL repairs of review rows L7, L9 and L12 with the twelfth pass's flow: one make signoff in a fresh clone with an empty build folder
     - 76a68b4
     - sign-off: SIGNOFF PASS; own checks pass but the final utilization (58.2%) and the four-state check (Icarus cannot compile the new code); register skew 57.6 ps at SS
     - +15.8 (sign-off, SS)
     - 0.0
     - +5.3 (sign-off, FF)
     - 0
     - 0 (router); 0 at sign-off
     - 12,119 (cells, sign-off figure)
     - pass-13.rst
   * - placement trial, timing-driven repair made virtual (fourteenth pass's floorplan)
     - 45e12c3
     - placement; dropped (58.7% against 57.9%)
     - -945.8
     - -2,972,322
     - -11.1
     -
     -
     - 24,939 (stage report)
     - pass-14.rst
   * - pass 14, the check-queue repair of review row L12 and the four-state check's compile, with the thirteenth pass's flow: one make signoff in a fresh clone with an empty build folder
     - 45e12c3
     - sign-off: SIGNOFF PASS; own checks pass but the clock skew (81.3 ps at SS), the final utilization (58.9%) and the power split (clock network 4.51 mW, 96.04 mW in all)
     - +13.6 (sign-off, SS)
     - 0.0
     - +3.6 (sign-off, FF)
     - 0
     - 0 (router); 0 at sign-off
     - 12,445 (cells, sign-off figure)
     - pass-14.rst
