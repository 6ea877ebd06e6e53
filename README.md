# Teide-SGW

Teide-SGW is the Ethernet-to-PCIe safety gateway bridge of a zonal controller.
It takes frames from the zone switch on a 64-bit AXI4-Stream, checks their
AUTOSAR E2E Profile 4 protection (CRC-32P4, Data ID, length, counter window,
timeout) against per-stream state, holds each frame in a 32 KB page buffer of
eight SRAM banks until its verdict is known, releases it per stream as the host
returns ring credit, and writes it into a ring of 2 KB slots in host memory as
PCIe posted writes. It is built flat in IHP SG13G2 with 14 SRAM macros,
core_clk at 118 MHz and pcie_clk at 125 MHz.

![Routed block](runs/routed.png)

The routed block of run r22 (`make signoff` of 18c7c97): SRAM macros in
blue, standard-cell density in grey (fill and decap left out), signal pins in
red on the north and south edges.

The specification is in doc/: [plan](doc/plan.rst) (design, budgets,
floorplan, clocking, power), [interface](doc/interface.rst) (ports, formats,
registers, outcomes where requests meet), [units](doc/units.rst),
[design review](doc/design_review.rst), [protocol models](doc/models.rst) and
[integration notes](doc/integration.rst).

## Status

The design is **not signed off**. It is built at full size (every unit, all
14 SRAM macros). The last run through sign-off is r22, a `make signoff` from a
clean clone of 18c7c97 (runs/r22-signoff.rst, runs/signoff.csv); its verdict
was SIGNOFF FAIL on a stale pending row alone, with routing, antenna, DRC,
LVS, slack, clocks and electrical open. Every miss of the sign-off command
stands in signoff/pending with r22's figure and cause.

r25, `make signoff` of 1750970 from a clean clone, took the changes since r22
through detailed routing and stopped in the ECO, which crashed in its first
timing update on ten threads (runs/r25-baseline.rst). Its global route had
no overflow (r22: 29) and its router came to 2 violations after eleven
iterations and 5 after the antenna round (r22: 29 and 73), with 27 antenna
nets (r22: 34). Timed with sign-off's parasitic corners before the ECO, its
routed database read -2.217 ns of setup at slow on 284 endpoints (the MBIST
controller's functional block into every packet bank's enable), +0.027 ns of
hold at fast, and 135 slew and 49 capacitance misses. Sign-off's slack,
clocks, electrical, antenna, routing and lvs groups on that layout before an
ECO gave the same setup figure (-2.2164 ns), hold met, clock slew 288.46 ps
at typ on 4 pins, 27 antenna nets and two router shorts. The ECO now times
on one thread (4125e1d); its rerun on r25's database on four threads had not
ended at this commit (runs/r25-baseline.rst).

Since r25, not yet through a full run:

- The flow's extraction makes sign-off's parasitic corners (capacitance
  times 1.12 at slow and 0.88 at fast). On r22's final database every mode
  and corner of `make timing-report` equals sign-off's within 0.1 ps, where
  the ECO had read -0.535 ns against sign-off's -1.292 (runs/r22-correlation.rst).
  The repairs keep a setup margin of 0.2 ns.
- pw_ready goes straight into a flop and pw_ comes from a two-entry output
  stage (0c8954a, an RTL change after freeze for the registered-port rule).
- The clock tree step moves clock buffers to the side of their registers
  when an SRAM stands between them, and each SRAM's BIST inputs get buffers
  beside the pins: register clock slew at typ at the first global route
  628 ps -> 130 ps, BIST inputs over the macro's limit 108 -> 0
  (runs/r26-clock-slew.rst).
- Antenna diodes go in at global route beside every gate at a cumulative
  ratio of 160 or more: on r22's tree database antenna nets at global route
  402 -> 1 (runs/r28-antenna-grt.rst).
- A sign-off build stops on global-route overflow left at the end of the
  step and on any router violation left after the antenna round.
- The outline is frozen in flow/config.mk.
- The ECO sizes drivers over a slew or capacitance limit on the extraction,
  buffers new nets on estimates and without sg13g2_buf_1, and keeps a hold
  margin of its own. On r25's routed database its pins over a limit at slow
  went from 41 slew and 34 capacitance (r25's own ECO) to 8 and 1, and setup
  at slow to -0.005 ns on one endpoint; its route left 5 router violations
  (runs/r30-eco-repair.rst).

Trial r27 took these changes to global route (runs/r27-grt.rst): 17
overflow at its first route and 21 at the end of the step, all at the one
exit of the channel between the ring SRAM and the low crossing SRAM, where
buffers and hold cells stand on the wrong side of a macro from their loads;
setup -0.134 / -0.510 ns after repair, the pcie path now from the pw_ready
register round the high crossing SRAM.

**RTL freeze**: the RTL was frozen at commit 0a87121. 0c8954a changed
rtl/tlp_former.v after it, for the specification's rule that block ports are
registered and for r22's slack report (pw_ready into the posted-write output
register, -0.582 ns); the bench, mutants and coverage pass on it.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Throughput of the workload at least 7.5 Gb/s | 7.553 Gb/s (`FIGURE ingress_gbps`) | sign-off bench, 0a87121 | met on RTL |
| Verdict within 6 cycles of the last beat | 5 cycles (`FIGURE verdict_cycles`) | sign-off bench, 0a87121 | met on RTL |
| Testbench, twelve runs | 16 of 16 bench items pass, with `pw_ready` low on every beat position of a TLP | sign-off bench, runs/bench-ready.rst | met |
| Mutants caught (26 of 30 over all modules, 14 of 20 in control) | 26 of 30 and 17 of 20 | sign-off function run of 0c8954a; runs/mutants-yosys.rst | met |
| Coverage of lines and branches at least 90% | 99.618% of lines, 99.630% of branches | sign-off function run of 0c8954a | met |
| Placed setup, slow corner, 5% OCV, 250/240 ps, within -0.42 / -0.40 ns | WNS -0.047 ns core_clk, +0.025 ns pcie_clk after detailed placement (r21: +0.184 / -0.006); with 1d43130 +0.155 / +0.419 after the placement repair and +0.012 / +0.167 after the tree (r23b) | r22, 18c7c97; r23b | met |
| No overflow hotspot in the bank channels | global route after the tree: 29 overflow, all at the west end of the channel between the ring table and the low crossing SRAM, none in a bank channel (r22); with 1d43130, 1 (r23b). The router's violations after its antenna round still sat at two bank channel mouths in r22 (271 and 110 of 595 at its fifth iteration), beside the channel buffers that 1d43130 spreads | r22; r23b | met at global route |
| Setup and hold at slow and fast, every mode, extracted | setup -1.292 ns at slow in func and mbist (the MBIST compare of the high crossing SRAM; 67 of 24,268 endpoints, 11.48 ns in all); hold met at every corner and mode; clock slew 330.81 ps at typ on 26 of 10,971 register clock pins (at most 150); 148 slew and 30 capacitance misses at slow, 22 slew at typ (SRAM BIST inputs). r21 had -2.395 ns, 101 endpoints, and hold -0.017 ns | r22 sign-off, 18c7c97 | not met (signoff/pending) |
| Outline 1.5:1, long edge north, 54% start; die at most 4,865,500 um2 | 2,692.80 x 1,806.84 um die (4,865,459 um2), 2,673.60 x 1,784.16 um core, 53.94% from the synthesized area of 0a87121; frozen in flow/config.mk, held by check_floorplan | check_floorplan on r22's placement | met |
| Planned size about 31,000 cells (doc/plan.rst corrected to the measured count) | 55,713 standard cells synthesized and 80,348 in the final layout without fill, decap and diodes, at 16 scoreboard entries; 10,971 flops, with the per-stream arrays and the configuration record store in flops | r22 | over the first plan, under the 62,000 limit |
| Scan: 8 chains by clock, shifted whole | 7 core_clk chains of 1,410 and 1,409 flops, 1 pcie_clk chain of 1,107, each shifted whole at 40 ns (SCAN PASS); a broken chain fails (run by hand on r22's netlist after 41dd6ab, since the bad case could not break r22's netlist in the run itself) | r22 final netlist, scan shift simulation | met |
| North pin order, test pins south | 183 north pins in flow/pin_order.txt order (provisional) | check_floorplan | met |
| SRAM outputs captured beside their pins | 864 capture flops, the farthest 29.8 um from its pin (limit 40); capture_keep.tcl moved 7 back after detailed placement | r22 final layout, check_floorplan (by hand with c8a3d51) | met |
| Static IR drop 2% at 1.25 x workload power | worst static drop 1.27% on VDD, 1.18% on VSS at 126.51 mW (limit 1.6%, the 2% at 1.25 times); ir 2 of 2 | r22 sign-off | met |
| Antenna, DRC and LVS clean | antenna 36 nets (worst cumulative ratio 668.62, limit 200); routing 4 of 6, one Metal4 short between a hold buffer's output net and VSS at (659.04, 1344.00) um; LVS 12 of 13 with the same short; the kit's DRC deck 3 of 8, with only its density items failing (M2.j, M3.j, M2Fil.h 12 windows, M3Fil.h 2, and TM2.c, TopMetal2 being the chip's); no spacing or width item; strict antenna check 417 markers (Ant.b on Metal4 and above 91 each, Metal3 51, Metal2 2) | r22 sign-off, 18c7c97 | not met (signoff/pending) |
| Decap in half the free sites, spares 2% within 150 um | decap in 59.1% of the free sites (512,507 of 867,564); 2,112 spare cells in 176 groups, 2.63% of 80,362 instances; farthest core point 138.37 um from a spare (DECAP_SPARES PASS) | r22, check_decap_spares | met |
| Metal and active fill, no TopMetal2 (TM2.bR) | Metal2 and Metal3 filled in the GDS at the kit's filler rules, the other metals by the platform's rules less TopMetal2. On a copy of r22's routed database the kit's density deck passes every Metal1 to Metal5 and TopMetal1 item, with Metal2 at 36.81% and Metal3 at 38.57% over the die (25.68% and 30.35% in r22's own GDS with the previous fill) and at 26.25% and 30.71% in their lowest 800 um windows (12 and 2 windows under 25% before). Activ and GatPoly targets met by fill_active; TM2.bR PASS on r21 (no TopMetal2 drawn) | runs/r22-fill.rst; r21, check_tm2 | met on r22's database, not yet through sign-off; the r21 sign-off deck's result: see DRC row |
| No control output unknown after reset (four-state) | RESET PASS on the RTL and the synthesized netlist; the RTL without the reset of ing_tready fails | r22, reset simulation | met |
| MBIST on the final netlist | all 14 macros pass in 20,391 core_clk cycles (MBIST PASS); a stuck bit in bank 3 sets fail bit 3 alone | r22 final netlist, MBIST simulation | met |
| Constraints (SDC by mode, port budgets, exceptions) | sdc 33 of 33, constrained 26 of 26 and exceptions 3 of 3 pass on the routed layout of r22, and the early check of CI on the current SDC | r22 sign-off, CI at 41dd6ab | met |

Every miss of the sign-off command stands in signoff/pending with its figure
and cause.

Open: a full `make signoff` with the changes above; the overflow at the
channel exit beside the low crossing SRAM and the cells on the wrong side of
a macro from their loads (runs/r27-grt.rst); setup at slow after the ECO with
sign-off's parasitic corners; the antenna round's violations; the Metal4
short that r22's ECO route kept (placement of the ECO's cells); every figure
of r22's pending rows through a new sign-off run.

## Own checks

These scripts measure what the sign-off command does not. Each is seen to fail
on a bad input of tests/cases/ (the `-bad` target beside it).

| Make target | Script | What it measures |
|---|---|---|
| `check-floorplan` | scripts/check_floorplan.tcl | outline, utilization, macro places and halos, bank columns, pin sides and the north order, supply pins, signal layers, scan chains, SRAM capture flops within 40 um of their pins |
| `place-checks` | flow/place_checks.tcl | unconstrained endpoints, SDC warnings, macros on the grid, supplies connected, in each mode |
| `scan-sim` | tests/netsim/scan_sim.sh | a pattern shifted whole through each chain of the final netlist at 40 ns, length against the chain's flop count |
| `reset-sim` | tests/netsim/reset_sim.sh | four-state Icarus run: no control output unknown after reset |
| `mbist-sim` | tests/netsim/mbist_sim.sh | MBIST from start to done on the final netlist, all 14 macros passing |
| `check-decap-spares` | scripts/check_decap_spares.tcl | decap in the sites left free, spare cells at 2% of instances, farthest point of the core from a group |
| `check-tm2` | scripts/check_tm2.py | TopMetal2 shapes and the TM2.bR spacing on the final GDS |
| `check-views` | scripts/check_views.py | the six hand-off views of `make views` against the final DEF and each other: LEF size, pins, order, sides, layers and antenna figures, Liberty directions, corners and arcs of every data port, GDS top cell and outline, both netlists, SPEF nets and corner scaling, the clocks and port delays of each mode's SDC; `check-views-bad` rejects 19 damaged copies |
| `check-antenna-strict` | scripts/check_antenna_strict.py | the kit's antenna rules on the final GDS with a net counted as protected at a layer only when a diode joins it at that layer (the kit's deck takes the diode of the whole net, so a gate whose diode joins it only on a higher metal, as at the macros' edges, passes the deck); the deck is generated at run time from the kit's |
| `fill-gds` | scripts/fill_active.py | Activ, GatPoly, Metal2 and Metal3 fill into 6_filled.gds, failing when a density limit of Activ, GatPoly, Metal1 to Metal5 or TopMetal1 is missed (the kit's deck's limits, whole die and 800 um windows) |

Not written, with the reason: the script that joins flat timing across a
hierarchy, since the block is flat; and the clock-path slew script, since no
SDC of the project limits slew on clock paths.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | Verilog RTL, one module per file; `teide_sgw` is the top |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and the Murphi models |
| constraints/ | SDC by mode: func, shift, mbist |
| flow/ | OpenROAD-flow-scripts configuration and the floorplan, pin, power-grid, scan, capture-flop, spare, repair and decap hooks |
| scripts/ | own checks that sign-off does not make, fill, layout picture, IR feed points |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| tests/ | unit benches, fault simulations, netlist simulations, model tests; inputs in tests/cases/ |
| runs/ | table of runs, run records, layout picture and report excerpts |

## Running

| Command | What it does |
|---|---|
| `make ci` | everything CI runs (`.ci/run` calls it): model tests, unit benches, sign-off function checks with mutants and coverage, the flow through placement with its checks and their bad cases, early sign-off |
| `make signoff` | the layout from a clean build folder to the filled GDS, `signoff run` in every mode and corner, and the own checks above. It takes hours. |
| `make bench` | the testbench on the RTL through sign-off |
| `make model-test` | pytest on the reference model |
| `make unit` | unit benches of each RTL group |
| `make model` | Murphi models, outside CI (a few minutes) |
| `make place` | the flow through global placement with its landing checks |
| `make eco` | ECO on the routed database (extracted parasitics; slew and capacitance, setup and hold repair; decap taken out beside new cells; incremental route); part of `make layout` between route and finish since 4785a11 (first run in full by r22) |
| `make views` | the hand-off views from the final database into build/flow/views/: filled GDS, LEF abstract with antenna figures, Liberty at slow, typ and fast (one corner a session), netlists with and without supply pins, SPEF at each corner from sign-off's extraction, and the SDC of each mode with the port delays as numbers |
| `make early` | sign-off's early check of constraints and taps on the placed database |
| `make timing-report` | worst setup and hold of every mode at every corner on a database, each in a session of its own, with sign-off's parasitic corners (flow/timing_report.tcl) |
| `make release` | `signoff run --release` on the build of `make signoff`, in build/signoff-release |

## Tools

The project needs these installed tools, used where they lie:

- `signoff` (1.6d), the project's sign-off. Only SIGNOFF PASS signs off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, OpenROAD,
  Yosys 0.69, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` (standard cells and
  SRAM macros).
- Verilator 5.046 and Icarus Verilog 13 for simulation.
- rumur (Debian package) for `make model`, Python 3 with pytest.
