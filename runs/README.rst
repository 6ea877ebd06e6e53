Runs
====

Each run of the flow or of sign-off that decided something has a record in this
folder. Figures are from the run's own reports. Setup slack is at the slow
corner (1.08 V, 125 C) with 5% derates and the specification's uncertainty,
on placement parasitics unless the row says otherwise, with ideal clocks. DRC
is not measured before detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / pcie (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Logic cells
     - Core area (um2)
   * - `r1-synth-32 <r1-synth-32.rst>`_
     - d3e488b
     - global placement
     - -0.74 / not read
     - -928.5
     - not run
     - not run
     - not run
     - 60,016
     - 4,896,681
   * - `r2-place-16 <r2-place-16.rst>`_
     - 4bea9cf
     - placement repair
     - -1.040 / -0.799
     - -732.9
     - not run
     - not run
     - not run
     - 54,908
     - 4,755,751
   * - `r3-place-16b <r3-place-16b.rst>`_
     - 685f28b
     - placement repair
     - -0.427 / -0.404
     - -106.4
     - not run
     - not run
     - not run
     - 54,767
     - 4,756,606
   * - `r4-ci-place <r4-ci-place.rst>`_
     - 82da02b
     - placement repair
     - -0.331 / -0.334
     - -69.2
     - not run
     - not run
     - not run
     - 54,859
     - 4,758,316

   * - `r5-congestion <r5-congestion.rst>`_
     - 685f28b
     - global-route estimate
     - -0.051 / -0.019 (placement), -8.64 / -2.66 (global route)
     - not read
     - not run
     - 15,268 (169 gcells in bank channels)
     - not run
     - 54,767
     - 4,756,606

   * - `r6-place <r6-place.rst>`_
     - 0a87121
     - placement repair
     - -0.033 / -0.243
     - -5.7
     - not run
     - not run
     - not run
     - 55,761
     - 4,770,130

   * - `r7-channels <r7-channels.rst>`_
     - 50ebfc8, 75b5f1f
     - global routing (stopped)
     - -0.726 / -0.028 (tree, placement parasitics)
     - not read
     - 0.080 (slow and fast, estimate)
     - 23,785 (over the banks from full 73 um channels)
     - not run
     - 55,761
     - 4,770,130

   * - `r8-capture <r8-capture.rst>`_
     - a0c1ea0
     - global routing (stopped)
     - -0.567 / 0.000 (tree, placement parasitics)
     - not read
     - 0.080 margin at slow and fast (estimate), 3,549 hold buffers
     - 1,245 at iteration 15 (115 in bank channels, 1,124 over the north macros)
     - not run
     - 55,761
     - 4,770,130

   * - `r9-capture-grt <r9-capture-grt.rst>`_
     - working tree before e1cdd34
     - global routing
     - -0.091 / 0.001 (tree, placement parasitics)
     - not read
     - 0.080 margin (estimate), 1,851 hold buffers
     - 1,855 (105 in bank channels)
     - not run
     - 55,761
     - 4,770,130

   * - `r10-signoff <r10-signoff.rst>`_
     - e1cdd34 to 42618ea
     - filled GDS, sign-off in four groups
     - -8.751 at slow, sign-off (extracted); -0.102 / -0.282 placed
     - 2,635 at slow, sign-off; -10.60 placed
     - -0.307 at fast, sign-off; 1,901 hold buffers
     - 1,579 (77 in bank channels)
     - 5,807 after detailed routing; 407 antenna nets
     - 55,761
     - 4,770,130

   * - `r11-strip-holes <r11-strip-holes.rst>`_
     - e1cdd34 with a trial change
     - global routing
     - -0.056 / -0.003 (tree, placement parasitics)
     - not read
     - 1,515 hold buffers
     - 3,232 (123 in bank channels)
     - not run
     - 55,761
     - 4,770,130

   * - `r12-clean <r12-clean.rst>`_
     - 496cb14
     - detailed routing (stopped)
     - -0.102 / -0.282 placed; -0.491 / -0.546 after the tree
     - -10.60 placed
     - 1,901 hold buffers
     - 1,579 (same as r10)
     - not run
     - 55,761
     - 4,770,130

   * - `r13-state-flip <r13-state-flip.rst>`_
     - e1cdd34 with trial changes; A kept as 4a30ce7
     - global-route estimate of the placement
     - A: -0.835 / -0.750; B: -0.060 / -0.543; r10 placement: -0.102 / -0.282
     - A: -335.84; B: -8.40
     - not run
     - A: 21 (15 gcells in bank channels); B: 186; r10 placement: 815
     - not run
     - 55,761
     - 4,770,130

   * - `r14-signoff <r14-signoff.rst>`_
     - 4a30ce7
     - detailed routing, failed in the antenna round (DPL-0036)
     - -0.835 / -0.750 placed; -0.460 / -0.624 after the tree; -4.576 at global route (estimate)
     - -335.84 placed
     - 1,833 hold buffers; -0.889 at global route (estimate)
     - 595 (69 in bank channels)
     - 851 after eleven iterations, before the antenna round
     - 55,761
     - 4,770,130

   * - `r15-strip-holes <r15-strip-holes.rst>`_
     - e05f9c7 (reverted)
     - global routing (stopped)
     - -0.062 / -0.062 placed; -0.167 / -0.161 after the tree
     - not read
     - 1,904 hold buffers
     - 2,815 (2,435 over the west banks, 25 in the northeast)
     - not run
     - 55,761
     - 4,770,130

   * - `r10-eco <r10-eco.rst>`_
     - cae7000 on the r10 database (976b638)
     - timing ECO, router's first iteration only
     - -7.158 before, -4.951 after, at slow (extracted)
     - -1,162.3 before, -188.3 after (sum over failing endpoints at slow, extracted)
     - -0.345 before, -0.290 after, at fast (extracted); 566 delay cells
     - not run (incremental route)
     - 25,456 after the first iteration, mostly r10's own
     - 55,761
     - 4,770,130

   * - `r17-route <r17-route.rst>`_
     - df6442d on r14's global route (4a30ce7)
     - detailed routing (stopped in the third iteration)
     - as r14
     - as r14
     - as r14
     - 595 (69 in bank channels)
     - 75,844 and 39,858 after two iterations
     - 55,761
     - 4,770,130

   * - `r18-grt-repair <r18-grt-repair.rst>`_
     - a3d0afa's repair as a script on r14's global route
     - detailed routing (stopped in the fifth iteration)
     - -0.667 / -0.956 after the repair (estimate on guides laid over an empty grid, optimistic)
     - -280.33 after the repair (same)
     - -0.654 after the repair (same)
     - 595 before the repair; the repair's incremental routes not counted against the other nets
     - 105,077, 61,463, 52,618, 17,684 after four iterations
     - 55,761
     - 4,770,130

   * - `r19-timing-driven <r19-timing-driven.rst>`_
     - 54c8f9f on r14's floorplan and pins
     - detailed routing (not ended at this commit)
     - -0.040 / +0.411 placed; -0.172 / +0.214 after the tree; -2.125 / -0.533 at global route, -1.382 / +0.009 after its repair (estimate)
     - -0.35 placed
     - 2,496 hold buffers; -1.802 after the repair at global route (estimate)
     - 388 after the tree (280 in the west bank channels), 331 after the design repair
     - 70,370, 35,196, 31,578, 5,908, 3,858, 3,242, 2,844 after seven iterations
     - 55,761
     - 4,770,130

   * - `r20-clock-buffers <r20-clock-buffers.rst>`_
     - 8846c69 on r19's placement
     - detailed routing, stopped after eight of eleven iterations (2,456 router violations)
     - -0.049 / +0.215 after the tree; -0.917 / -0.507 at global route, -0.216 / +0.017 after its repair (estimate)
     - -535.54 at the first global route (trial)
     - 2,555 hold buffers; -1.166 at global route, -0.281 after its repair (estimate)
     - 392 after the design repair, 490 after the last incremental route
     - not run
     - 55,761
     - 4,770,130
   * - `r21-channels <r21-channels.rst>`_, `r21-signoff <r21-signoff.rst>`_
     - 6d24c85 (make signoff, clean clone)
     - filled GDS and sign-off (its rtl group still running at this commit)
     - +0.184 / -0.006 after detailed placement; -0.026 / +0.002 after the repair at global route (estimate); -2.395 at sign-off (slow, extracted)
     - -19.5 at sign-off (101 endpoints)
     - -0.076 after the repair at global route (estimate); -0.017 at sign-off (fast, 2 endpoints)
     - 33 at global route, 31 after its repair, none in a bank channel
     - router 161 after eleven iterations, 579 after the antenna round; sign-off routing 4 of 13 (179 shorts), LVS 12 of 13, kit deck 3 of 13
     - 55,761
     - 4,770,130
   * - `r22-signoff <r22-signoff.rst>`_
     - 18c7c97 (make signoff, clean clone)
     - filled GDS, ECO and sign-off (SIGNOFF FAIL on a stale pending row; seven groups open)
     - -0.047 / +0.025 after detailed placement; -0.138 / -0.214 after the repair at global route (estimate); -0.535 after the ECO (flow's extraction); -1.292 at sign-off (slow, extracted)
     - -11.48 at sign-off (67 endpoints)
     - 673 hold buffers at global route, 89 in the ECO; met at sign-off
     - 29 at global route, 30 after its repair, none in a bank channel
     - router 29 after eleven iterations, 73 after the antenna round, 2 after the ECO's route; sign-off routing 4 of 6 (1 short), LVS 12 of 13 (1 short)
     - 55,761
     - 4,770,130
   * - `r23-mouth-compare <r23-mouth-compare.rst>`_
     - this record's commit, on r22's databases (4 threads)
     - r23b: detailed routing (7 router violations after its antenna round, 33 antenna nets)
     - r23b: +0.012 / +0.167 after the tree; -0.109 / -0.000 after the repair at global route (estimate)
     - not read
     - r23b: +0.076 after the repair at global route (estimate), 334 hold buffers
     - r23b: 1 at global route, 3 after its repair (r22: 29 and 30)
     - router 5 after eleven iterations, 7 after the antenna round (r22: 29 and 73)
     - 55,761
     - 4,770,130
   * - `r24-eco-design <r24-eco-design.rst>`_
     - this record's commit, on r22's routed database (4 threads)
     - ECO repair, stopped before its detailed route
     - -0.362 ns at slow after the repair, one endpoint (estimate for changed nets)
     - -0.362
     - +0.080 at fast after the repair
     - not run
     - slew misses 84 before, 48 after; capacitance 10 and 9
     - 55,761
     - 4,770,130
   * - `r22-fill <r22-fill.rst>`_
     - this record's commit, on r22's routed database after its ECO (4 threads)
     - finish, GDS and fill
     - not read
     - not read
     - not read
     - not run
     - kit density deck: every Metal1 to Metal5 and TopMetal1 item passes (Metal2 36.81%, Metal3 38.57%; 25.68% and 30.35% in r22's own GDS), TM2.c open; metal filler table clean
     - 55,761
     - 4,770,130
   * - `r25-baseline <r25-baseline.rst>`_
     - 1750970, make signoff from a clean clone
     - detailed routing; the ECO crashed (signal 11 on ten threads)
     - -0.348 / +0.082 after repair at global route; -2.217 at slow with sign-off's parasitic corners before the ECO
     - -52.854 (slow, before the ECO)
     - +0.027 at fast before the ECO
     - 0 at the first global route, 1 after repair
     - router 2 after eleven iterations, 5 after the antenna round; 27 antenna nets
     - 55,713
     - 4,770,130
   * - `r26-clock-slew <r26-clock-slew.rst>`_
     - this record's commit, on r25's placement (4 threads)
     - clock tree, then a first global route without repair for measurement
     - -0.030 / +0.174 after the tree and repair (r25: -0.025 / +0.175)
     - not read
     - +0.080 (1,125 hold buffers; r25 1,090)
     - not read
     - register clock slew at typ at the first global route 130.0 ps, none over 150 (r25: 628.0 ps, 42 pins); BIST inputs over the typ limit 0 (r25: 108)
     - 55,713
     - 4,770,130
   * - `r27-grt <r27-grt.rst>`_
     - 21a6f18 to the tree, f602432 for global route, sign-off build
     - global route
     - -0.134 / -0.510 after repair and antenna diodes
     - not read
     - not read
     - 17 at the first route, 21 at the end, all at one channel exit
     - 312 antenna nets before the diodes, 3,810 diodes
     - not counted
     - 4,770,130
   * - `r28-antenna-grt <r28-antenna-grt.rst>`_
     - f602432's global route step, on r22's tree database (4 threads)
     - global route
     - -0.006 / +0.072 (r22: -0.138 / -0.214)
     - not read
     - +0.080 (r22: -0.003)
     - 31 (r22: 30)
     - antenna nets at global route 1 (r22: 402), 4,162 diodes
     - 55,761
     - 4,770,130
   * - `r29-signoff <r29-signoff.rst>`_
     - 4389188, global route on from 72ee346 (8 threads, 10 for routing and the ECO)
     - ECO; finish and sign-off groups by hand on the layout before the ECO
     - -0.191 / +0.835 placed, +0.108 / +0.326 at global route; -1.4617 at slow before the ECO (sign-off), -2.816 after r29's own ECO
     - -21.29 before the ECO (sign-off)
     - met before the ECO (sign-off); +0.080 at global route
     - 0 at every route
     - router 0 after its first round and after the antenna round; 2 antenna nets; clocks pass
     - not counted
     - 4,770,130
   * - `r30-eco-repair <r30-eco-repair.rst>`_
     - this record's commit, on r25's routed database with the Metal4 obstructions over the SRAMs (4 threads)
     - ECO with its detailed route and extraction
     - -0.005 at slow after the ECO's route and extraction, 1 endpoint (-2.217 before, -0.481 after r25's own ECO)
     - -0.005 (slow, after the ECO)
     - +0.026 at fast after the ECO, no hold cells (r25's ECO: 91)
     - not run
     - router 5 after the ECO's route; pins over a limit at slow 8 slew and 1 capacitance (r25's ECO: 41 and 34), 1 fanout
     - 55,713
     - 4,770,130
   * - `r29-signoff <r29-signoff.rst>`_ (r29c)
     - efae5d9's ECO on r29's routed database (4 threads)
     - ECO, finish, GDS, sign-off's layout groups
     - -0.17481 at slow after the ECO (sign-off), 6 endpoints
     - -0.441
     - met (sign-off)
     - not run
     - routing, lvs and antenna pass; 21 slew and 7 capacitance pins at slow, 202.79 ps clock slew at typ on 2 pins (flops moved up to 353 um by the ECO's legalizer)
     - not counted
     - 4,770,130
   * - `r31-signoff <r31-signoff.rst>`_
     - efae5d9 (8 threads, 10 for routing and the ECO)
     - make signoff; its sign-off run killed for memory, layout groups run again
     - +0.051 / +1.005 placed, +0.146 / +0.635 at global route; -1.163 before the ECO, -0.06494 after (sign-off)
     - -0.089 (slow, sign-off)
     - met (sign-off); -0.048 at fast before the ECO
     - 0 at every route
     - router 0 after its first round, each antenna round and the ECO; no antenna net; clocks pass; 7 slew and 3 capacitance pins at slow
     - not counted
     - 4,770,130
   * - `r31-estimates <r31-estimates.rst>`_
     - 0603bba's flow/parasitics.tcl on r31's 5_1_grt.odb (fresh global route, 4 threads)
     - global route estimate against r31 routed before its ECO
     - -1.567 estimated with the fitted file, -0.428 with the platform's setRC.tcl; -1.163 routed
     - not read
     - not read
     - not read
     - not run
     - not counted
     - 4,770,130
   * - `r33-signoff <r33-signoff.rst>`_ (r32)
     - c2d13ca (8 threads, 10 for routing; routed beside r33)
     - make signoff, stopped in its ECO once r33's figures were read
     - +0.094 / +0.932 placed, +0.201 / +0.724 at global route; -1.130 before the ECO (128 endpoints)
     - -26.371 (slow, before the ECO)
     - -0.073 at fast before the ECO
     - 0 at every route
     - router 0 after its first round (15 passes) and its antenna rounds; 145 slew and 27 capacitance pins before the ECO
     - not counted
     - 4,770,130
   * - `r33-signoff <r33-signoff.rst>`_
     - 0603bba, ECO and after from 202b91c (8 threads, 10 for routing and the ECO)
     - make signoff with sign-off in every mode and corner
     - +0.112 / +1.059 placed, +0.206 / +0.587 at global route; +0.275 before the ECO, +0.2662 after (sign-off)
     - 0 (slow, sign-off)
     - +0.0023 at fast (sign-off)
     - 0 at every route
     - router 0 after its first round (10 passes), each antenna round and the ECO; no antenna net; clocks pass; electrical 2 slew and 3 capacitance pins at slow
     - not counted
     - 4,770,130
   * - `r34-signoff <r34-signoff.rst>`_
     - r33's build to its ECO; electrical pass, finish and GDS from ef42c45, release from 042a7d3 (10 threads for the pass)
     - electrical pass, finish, GDS, sign-off in every mode and corner; make release to drc (no verdict: the machine was shut down during its rtl proof)
     - +0.266 before and after the electrical pass; +0.26624 (sign-off)
     - 0 (slow, sign-off)
     - +0.028 after the pass; +0.02798 at fast (sign-off)
     - 0 (23 nets routed again)
     - router 0 after the pass's route, no antenna net; electrical: no pin over a limit; sign-off FAIL on the stale electrical pending row alone
     - not counted
     - 4,770,130
   * - `r36-signoff <r36-signoff.rst>`_
     - make signoff of 1784e26 from a clean clone, one command (pinned threads: 8, 10 for the router and the ECO)
     - synthesis to sign-off and the own scripts; then make release alone on its build (SIGNOFF PASS, 30 passed; release 1.0)
     - +0.112 / +1.059 placed; +0.206 / +0.587 at global route; +0.266 after the electrical pass; +0.266241 (sign-off)
     - 0 (slow, sign-off)
     - +0.028 after the pass; +0.02798 at fast (sign-off)
     - 0 at every route
     - router 0 after each round and ECO; no antenna net; SIGNOFF PASS, 29 passed
     - not counted
     - 4,770,130
   * - `r37-grt <r37-grt.rst>`_
     - make signoff of 652a34f, then of cc4e3cb, from clean clones (the mended RTL)
     - 652a34f: stopped during the tree; cc4e3cb: global route, stopped by GRT-0232
     - 652a34f: -1.142 core after placement repair; cc4e3cb: -0.019 / +0.880 placed, +0.206 / +0.674 after the tree, -0.599 / +0.209 at global route after repair
     - not read
     - not read
     - 61 at global route (configuration channel's mouth)
     - not run
     - not counted
     - 4,770,130
   * - `r38-layout <r38-layout.rst>`_
     - make signoff of 894c8ad from a clean clone (configuration channel blockage)
     - sign-off, not ended: crossings, electrical and clocks FAIL; strict antenna check FAIL
     - +0.016 / +0.569 placed; -0.175 / +0.252 at global route; +0.176 after the ECO (slow, extracted); slack 57 of 57 in sign-off
     - 0 after the ECO
     - +0.010 at fast after the ECO
     - 0 at every route
     - router 0 after each round and the ECO; drc not ended
     - not counted
     - 4,770,130
   * - `r39-eco <r39-eco.rst>`_
     - r38's build from 5_4_eco.odb: make eco-electrical finish gds and sign-off from a checkout of eb106a5
     - sign-off: SIGNOFF PASS, 28 passed (lock 2 of 2 in its own run)
     - +0.17619 at slow (sign-off, extracted)
     - 0
     - +0.038559 at fast
     - 0 (no global route of its own)
     - router 0 after each of three electrical passes; drc 3 of 3; strict antenna no marker
     - not counted
     - 4,770,130
   * - `r41-layout <r41-layout.rst>`_ (r40)
     - make signoff of 3cb2631 (r40), then of d5a628b (r41), from clean clones
     - r40: global route, stopped by GRT-0232; r41: electrical pass and sign-off, not ended (slack FAIL at fast hold)
     - r40: +0.067 / +0.799 placed; r41: +0.104 / +0.957 placed, +0.225 / +0.560 at global route, -0.615 after the ECO, +0.174 after the electrical pass (slow, extracted)
     - not read
     - r41: -0.019 at fast after the electrical pass
     - r40: 3 after the antenna diodes (ring channel's mouth); r41: 0 at every route
     - r41: router 0 after each round, the ECO and each pass; drc not ended
     - not counted
     - 4,770,130
   * - `r42-eco <r42-eco.rst>`_
     - r41's build from 5_4_eco.odb: make eco-electrical finish gds and sign-off from a checkout of 858630f
     - sign-off, not ended (drc and rtl running when the session stopped; build lost with the machine)
     - +0.213 after the electrical pass (slow, extracted); slack 57 of 57 in sign-off
     - not read
     - +0.031 at fast after the pass
     - 0 (no global route of its own)
     - router 0 after each pass; drc not ended
     - not counted
     - 4,770,130
   * - `r43-signoff <r43-signoff.rst>`_
     - make signoff of 2211e04 from a clean clone (pinned threads: 8, 10 for the router and the ECO)
     - electrical pass 2 (not ended when recorded); no sign-off
     - +0.104 / +0.957 placed; +0.225 / +0.560 at global route; +0.134 before the ECO, -0.615 after it, +0.213 after electrical pass 1 (slow, extracted)
     - -1.299 after the ECO (3 endpoints, one start point)
     - -0.019 at fast after the ECO, +0.031 after electrical pass 1
     - 0 at every route
     - router 0 after each round, the ECO and its antenna rounds
     - not counted
     - 4,770,130
   * - `r44-signoff <r44-signoff.rst>`_
     - make signoff of b2c45b4 from a clean clone (pinned threads: 8, 14 for the router and the ECO)
     - electrical pass (not ended when recorded); no sign-off
     - +0.104 / +0.957 placed; +0.225 / +0.560 at global route; +0.134 before the ECO, -0.615 after it (slow, extracted); every figure r43's
     - -1.299 after the ECO (3 endpoints, one start point)
     - -0.019 at fast after the ECO
     - 0 at every route
     - router 0 after each round, the ECO and its antenna rounds
     - not counted
     - 4,770,130

Logic cells count every cell of the synthesized netlist except the buffers
that ABC inserts, which the flow removes before placement. The layout picture
routed.png is drawn from r43's database after its timing ECO (5_4_eco.odb) by
scripts/layout_picture.py. Records of runs of
the testbench and of sign-off's function checks are `bench-runt <bench-runt.rst>`_,
`mutants-yosys <mutants-yosys.rst>`_, `bench-ready <bench-ready.rst>`_ and
`mutants-survivors <mutants-survivors.rst>`_.
