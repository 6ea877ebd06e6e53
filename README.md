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

The routed block of run r21 (`make signoff` of 6d24c85): SRAM macros in
blue, standard-cell density in grey (fill and decap left out), signal pins in
red on the north and south edges.

The specification is in doc/: [plan](doc/plan.rst) (design, budgets,
floorplan, clocking, power), [interface](doc/interface.rst) (ports, formats,
registers, outcomes where requests meet), [units](doc/units.rst),
[design review](doc/design_review.rst), [protocol models](doc/models.rst) and
[integration notes](doc/integration.rst).

## Status

The design is **not signed off**. It is built at full size (every unit, all
14 SRAM macros). Run r21 is the first `make signoff` to end from a clean
clone (6d24c85): synthesis to the filled GDS in 3 h 47 min, then
`signoff run` in every mode and corner and the own checks
(runs/r21-channels.rst, runs/r21-signoff.rst, runs/signoff.csv). Every miss
of the sign-off command stands in signoff/pending with its figure and cause.

r21 is the first layout with the bank channels shared 130 / 170 um and held
to 75% of their sites at global placement (c630a50): the global route after
the tree had 33 overflow, none in a bank channel (r19: 388, 280 at the mouth
of the west bank channels), the repair at global route ended at
-0.026 / +0.002 ns setup and -0.076 ns hold in 8 minutes of hold repair
(r20: 37), and detailed routing came to 161 violations after its eleven
iterations (r19: 2,844 after seven). Its antenna round (689 diodes) left
579, 569 of them in one 100 um square at the mouth of the west upper bank
channel, where the channel buffers stand in a column beside the
scoreboard's densest logic; these make the routing and LVS misses of r21.

**RTL freeze**: the RTL is frozen at commit 0a87121, the last commit that
changed rtl/. From there on an RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Throughput of the workload at least 7.5 Gb/s | 7.553 Gb/s (`FIGURE ingress_gbps`) | sign-off bench, 0a87121 | met on RTL |
| Verdict within 6 cycles of the last beat | 5 cycles (`FIGURE verdict_cycles`) | sign-off bench, 0a87121 | met on RTL |
| Testbench, eleven runs | 15 of 15 bench items pass | sign-off bench, 0a87121 | met |
| Mutants caught (26 of 30 over all modules, 14 of 20 in control) | 26 of 30 and 17 of 20 | runs/mutants-yosys.rst | met |
| Coverage of lines and branches at least 90% | 99.78% of lines, 99.75% of branches | CI sign-off function run, e1cdd34 | met |
| Placed setup, slow corner, 5% OCV, 250/240 ps, within -0.42 / -0.40 ns | WNS +0.184 ns core_clk, -0.006 ns pcie_clk after detailed placement, with the bank channels of c630a50; r19 (54c8f9f) gave -0.040 / +0.411 ns, r14 before timing-driven placement -0.835 / -0.750 ns | r21, 6d24c85 | met |
| No overflow hotspot in the bank channels | global route after the tree: 33 overflow, 31 after the repair, all at the west end of the channel between the ring table and the low crossing SRAM, none in a bank channel; r19 had 388, 280 of it at the mouth of the west bank channels. Detailed routing still crowds at the mouth of the west upper channel (569 of 579 violations, see Status) | r21, 6d24c85 | met at global route |
| Setup and hold at slow and fast, every mode, extracted | setup -2.395 ns at slow in func and mbist (the MBIST compare of the low crossing SRAM; 101 of 24,268 endpoints); hold -0.017 ns at fast (2 endpoints); clock slew 338.73 ps at typ on 13 of 10,971 pins (at most 150); 193 slew and 34 capacitance misses at slow. r10 had -8.751 ns, 3,481 endpoints | r21 sign-off, 6d24c85 | not met (signoff/pending) |
| Outline 1.5:1, long edge north, 54% start | 2,692.80 x 1,806.84 um die, 2,673.60 x 1,784.16 um core, 53.94% from the synthesized area | CI placement, check_floorplan, e1cdd34 | met |
| Planned size about 31,000 cells | 55,761 logic cells at 16 entries (the nearest in 16 to 48; 60,016 at 32) | r1, r6 | over the plan, under the 62,000 limit |
| Scan: 8 chains by clock, shifted whole | 7 core_clk chains of 1,410 and 1,409 flops, 1 pcie_clk chain of 1,107, each shifted whole at 40 ns (SCAN PASS); a broken chain fails | r21 final netlist, scan shift simulation | met |
| North pin order, test pins south | 183 north pins in flow/pin_order.txt order (provisional) | check_floorplan | met |
| SRAM outputs captured beside their pins | 864 capture flops, the farthest 30.0 um from its pin (limit 40); capture_keep.tcl moved 6 back after detailed placement | r21 final layout, check_floorplan | met |
| Static IR drop 2% at 1.25 x workload power | worst static drop 1.28% on VDD, 1.15% on VSS at 0.127 W (limit 1.6%, the 2% at 1.25 times); ir 2 of 2 | r21 sign-off | met |
| Antenna, DRC and LVS clean | antenna 30 nets (worst ratio 406.72); routing 4 of 13, 179 shorts; LVS 12 of 13, 9 shorts; the kit's DRC deck 3 of 13: spacing at the mouth of the west upper bank channel, Metal2 and Metal3 density under 35%, TM2.c (TopMetal2 is the chip's). Strict antenna check on r21's GDS not yet run to its end | r21 sign-off, 6d24c85 | not met (signoff/pending) |
| Decap in half the free sites, spares 2% within 150 um | decap in 59.2% of the free sites (518,647 of 875,367; two free sites in three before routing, since df6442d); 1,800 spare cells, 2.27% of 79,372 instances, 150 groups; farthest core point 151.22 um from a spare, over bank 1 (FAIL). The 170 um grid of 3541ce3 gives 138.37 um on the same floorplan (176 groups, 2,112 cells), not yet through a layout | r21, check_decap_spares | decap met; spare reach missed in r21 (own check), fixed at the floorplan |
| Metal and active fill, no TopMetal2 (TM2.bR) | Metal2 and Metal3 filled in the GDS at the kit's filler rules, the other metals by the platform's rules less TopMetal2. On a copy of r22's routed database the kit's density deck passes every Metal1 to Metal5 and TopMetal1 item, with Metal2 at 36.81% and Metal3 at 38.57% over the die (25.68% and 30.35% in r22's own GDS with the previous fill) and at 26.25% and 30.71% in their lowest 800 um windows (12 and 2 windows under 25% before). Activ and GatPoly targets met by fill_active; TM2.bR PASS on r21 (no TopMetal2 drawn) | runs/r22-fill.rst; r21, check_tm2 | met on r22's database, not yet through sign-off; the r21 sign-off deck's result: see DRC row |
| No control output unknown after reset (four-state) | RESET PASS on the RTL and the final netlist; the RTL without the reset of ing_tready fails | r21, reset simulation | met |
| MBIST on the final netlist | all 14 macros pass in 20,391 core_clk cycles (MBIST PASS); a stuck bit in bank 3 sets fail bit 3 alone | r21 final netlist, MBIST simulation | met |
| Constraints (SDC by mode, port budgets, exceptions) | sdc 33 of 33, constrained 26 of 26 and exceptions 3 of 3 pass on the routed layout of r21, and the early check of CI on the current SDC | r21 sign-off, CI at 3541ce3 | met |

Every miss of the sign-off command stands in signoff/pending with its figure
and cause.

Open: the detailed routing at the mouth of the west upper bank channel
(r21: 569 of 579 violations there; the channel buffers in a column at the
mouth and the scoreboard's logic beside it at density 0.74), which makes
r21's routing and LVS misses; the antenna round, which took r21 from 161 to
579 violations (repair at global route stopped with GRT-0232 over the 31
overflow left, anttrial in runs/r21-eco.rst); the setup miss of the MBIST
compare of the low crossing SRAM (-1.498 ns extracted, r21) and the hold
miss at u_release_scoreboard.stream[9].credit_q[7] (-0.010 ns); the ECO
after routing, now in `make layout` (its trial on r21's database is in
runs/r21-eco.rst); the spare grid of 3541ce3 through a layout; the strict
antenna check on r21's GDS, which failed to run in the sign-off targets
(relative report path, fixed in 67d7a67).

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
| `check-views` | scripts/check_views.py | the LEF abstract and the Liberty timing models of `make views` against the final DEF: size, ports and directions, arcs of the data ports to their clocks, each model's corner |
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
| `make views` | the LEF abstract and a Liberty timing model per corner from the final database, into build/flow/views/ |
| `make early` | sign-off's early check of constraints and taps on the placed database |

## Tools

The project needs these installed tools, used where they lie:

- `signoff` (1.6d), the project's sign-off. Only SIGNOFF PASS signs off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, OpenROAD,
  Yosys 0.69, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` (standard cells and
  SRAM macros).
- Verilator 5.046 and Icarus Verilog 13 for simulation.
- rumur (Debian package) for `make model`, Python 3 with pytest.
