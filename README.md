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

The block after global routing in run r19 (timing-driven placement, before
decap and fill): SRAM macros in blue, standard-cell density in grey, signal
pins in red on the north and south edges.

The specification is in doc/: [plan](doc/plan.rst) (design, budgets,
floorplan, clocking, power), [interface](doc/interface.rst) (ports, formats,
registers, outcomes where requests meet), [units](doc/units.rst),
[design review](doc/design_review.rst), [protocol models](doc/models.rst) and
[integration notes](doc/integration.rst).

## Status

The design is **not signed off**. It is built at full size (every unit, all
14 SRAM macros). Run r10 took it once to a filled GDS, and `signoff run` was
run on that layout in four groups; every check that failed there stands in
signoff/pending. No full `make signoff` has ended since: r14 failed in the
antenna round (decap in every free site), r17 and r18 were stopped in
detailed routing (r18's repair ran on a grid without the other nets), and
r19 (54c8f9f, timing-driven placement on r14's floorplan) was in detailed
routing at this commit: 70,370, 35,196, 31,578, 5,908, 3,858, 3,242 and
2,844 violations after seven of eleven iterations (r14: 75,823 to 2,076).

The flow has changed since r14: decap goes in before detailed routing in two
free sites of three, leaving the rest to the antenna diodes and the ECO
(df6442d); slew, capacitance, setup and hold are repaired at global-route
parasitics (a3d0afa); global placement is timing-driven (54c8f9f), which took
placed timing from -0.835 / -0.750 ns to -0.040 / +0.411 ns; and tree
buffers are moved beside their loads (8846c69), since a tree net that went
round an SRAM made the worst hold miss. After the repair at global route,
r19 read -1.382 / +0.009 ns setup and -1.802 ns hold (estimates), r20 with
the buffers moved -0.216 / +0.017 ns and -0.281 ns. Figures name their run
(runs/) and commit.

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
| Placed setup, slow corner, 5% OCV, 250/240 ps, within -0.42 / -0.40 ns | WNS -0.040 ns core_clk, +0.411 ns pcie_clk after detailed placement (TNS -0.35 ns), with timing-driven global placement; the flow before it gave -0.835 / -0.750 ns (r14) | r19, 54c8f9f | met |
| No overflow hotspot in the bank channels | global route after the tree: 388 overflow, 280 of it at the east mouth of the west bank channels (x 600 to 900 um, mostly horizontal); the northeast over the ring table fell to 40. r14 (not timing-driven): 595, 101 in the west channels, 311 over the ring table | r19, 54c8f9f | not met |
| Setup and hold at slow and fast, every mode, extracted | setup -8.751 ns at slow (3,481 endpoints), -1.084 ns at typ; hold -0.307 ns (206 endpoints at fast); recovery -6.894 ns in shift on the reset pins, which shift mode now holds by case analysis (2e466f2); clock slew 837 ps on 30 pins; 744 slew and 307 capacitance misses | r10 sign-off, e1cdd34 to 976b638 | not met (signoff/pending) |
| Outline 1.5:1, long edge north, 54% start | 2,692.80 x 1,806.84 um die, 2,673.60 x 1,784.16 um core, 53.94% from the synthesized area | CI placement, check_floorplan, e1cdd34 | met |
| Planned size about 31,000 cells | 55,761 logic cells at 16 entries (the nearest in 16 to 48; 60,016 at 32) | r1, r6 | over the plan, under the 62,000 limit |
| Scan: 8 chains by clock, shifted whole | 7 core_clk chains of 1,410 and 1,409 flops, 1 pcie_clk chain of 1,107, each shifted whole at 40 ns (SCAN PASS); a broken chain fails | r10 final netlist, scan shift simulation | met |
| North pin order, test pins south | 183 north pins in flow/pin_order.txt order (provisional) | check_floorplan | met |
| SRAM outputs captured beside their pins | 864 capture flops, the farthest 40.0 um from its pin (limit 40) | r13 trial A placement (same as r14), check_floorplan | met at placement |
| Static IR drop 2% at 1.25 x workload power | worst static drop 1.27% on VDD, 1.20% on VSS at the workload's power (limit 1.6%, the 2% at 1.25 times) | r10 sign-off | met |
| Antenna, DRC and LVS clean | 407 antenna nets; routing check 4 of 16, 1,061 shorts between nets and thousands of signal-to-strap shorts and spacing misses; LVS 12 of 13, 204 shorts; the kit's DRC deck had not ended when r10 was written. r14: 851 router violations after eleven iterations, then the antenna round failed. The own strict antenna check on r10's GDS: 994 gates over Ant.b by Metal4 (runs/r10-antenna-strict.rst) | r10 sign-off, r14 | not met (signoff/pending) |
| Decap in half the free sites, spares 2% within 150 um | decap in 85.0% of the free sites (r10's flow put decap in every free site; since df6442d it takes about two thirds before routing, 71,984 cells in r19); 1,800 spare cells, 2.26% of 79,665 instances, 150 groups, farthest core point 141.32 um from a spare | r10, check_decap_spares | met |
| Metal and active fill, no TopMetal2 (TM2.bR) | metal fill by the platform's rules less TopMetal2, Activ and GatPoly targets met by fill_active; TM2.bR PASS (no TopMetal2 drawn) | r10, fill_active, check_tm2 | met by own checks; the sign-off deck's density result: see DRC row |
| No control output unknown after reset (four-state) | RESET PASS on the RTL and the synthesized netlist; the RTL without the reset of ing_tready fails | r10, reset simulation | met |
| MBIST on the final netlist | all 14 macros pass in 20,391 core_clk cycles (MBIST PASS); a stuck bit in bank 3 sets fail bit 3 alone | r10 final netlist (bad case on the tree netlist), MBIST simulation | met |
| Constraints (SDC by mode, port budgets, exceptions) | sdc, constrained and exceptions pass on the routed layout of r10, and in the early check of CI on the current SDC (shift mode holds the resets by case analysis since 2e466f2) | r10 sign-off, CI at fbd4423 | met |

Every miss of the sign-off command stands in signoff/pending with its figure
and cause.

Open: a full `make signoff` on a layout of the current flow, with
`runs/signoff.csv` (r19 was in detailed routing at this commit); the overflow at the east mouth of the
west bank channels, which timing-driven placement raised from 101 to 280
(r19); hold in the configuration unit (r20: -0.290 ns at cu_word[13] after
the repair at global route) and a tree with a branch for each channel
between the banks; the repair at global route, whose hold step took 37 to 57
minutes; the timing ECO after routing (`make eco`, tried only on
r10's database, runs/r10-eco.rst; it now keeps decap and takes out fill
only); diodes at the SRAM edges, which the strict antenna check measures;
the result of the kit's DRC deck; the LEF and Liberty views of a signed-off
layout (`make views` writes them, so far from r10's database;
doc/integration.rst).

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
| `fill-gds` | scripts/fill_active.py | Activ and GatPoly fill into 6_filled.gds, failing when a density target is missed |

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
| `make eco` | timing ECO on the routed database (extracted parasitics, hold and setup repair, incremental route), by hand after `make route` |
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
