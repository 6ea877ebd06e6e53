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

The routed block of r43 (`make signoff` of 2211e04, runs/r43-signoff.rst) after
its timing ECO, not signed off: SRAM
macros in blue, standard-cell density in grey (fill and decap left out), signal pins in
red on the north and south edges.

The specification is in doc/: [plan](doc/plan.rst) (design, budgets,
floorplan, clocking, power), [interface](doc/interface.rst) (ports, formats,
registers, outcomes where requests meet), [units](doc/units.rst),
[design review](doc/design_review.rst), [protocol models](doc/models.rst) and
[integration notes](doc/integration.rst).

## Status

**The head's RTL has no signed-off layout.** r44, `make signoff` of b2c45b4
from a clean clone (runs/r44-signoff.rst), the head's RTL and flow with the
router on fourteen threads, repeated r43's and r41's flow figures to the end
of its timing ECO and was in its electrical pass when these records were
written, with fill, GDS and sign-off still to run. r44 took 4 h 48 min to
the end of its ECO; with r43's electrical pass (over 1 h 30 min), fill and GDS,
and sign-off's 1 h 45 min to 2 h (r36, r39), a clean `make signoff` takes
more than eight hours (runs/r44-signoff.rst, Where the time goes). The last signed-off
layout is r39's, of the RTL of 5b15dc5 (runs/r39-eco.rst), whose sign-off
ended with

    SIGNOFF PASS teide_sgw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

(lock 2 of 2 in a run of its own), and `make release` on its build gave
SIGNOFF PASS, 30 passed. That RTL still applies the records of a
configuration frame whose CONFIG_APPLIED a lone core reset cuts off. r39 is
not one `make signoff` from a clean clone, and runs/signoff.csv is its
`--record`. Layout figures in the table below are r39's unless a row names
r43 or r44, and function figures are of the head's RTL and testbench.

**Release 1.0** (commit 1784e26) is signed off: r36, `make signoff` from a
clean clone of 1784e26 in one command (runs/r36-signoff.rst), ended with

    SIGNOFF PASS teide_sgw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own script passing, and `make release` on r36's build then gave

    SIGNOFF PASS teide_sgw: 30 passed; not applicable: frozen, rebuilt, levels, faults

with every figure of r36's record met again (record 17 of 17).

The head's RTL mends four defects of release 1.0's RTL
(runs/defects-1.0.rst). Configuration records reported applied were lost by
a lone core reset. A frame right behind one of its stream got NO_ROOM for
pages already returned. A credit taken at the first `pcie_clk` edge of a
pcie reset was kept. MBIST started with frames crossing wrote port A of the
crossing SRAMs while their port B was marched. The first of these mends let
the records of a configuration frame take effect when a lone core reset cut
off its CONFIG_APPLIED, and 3cb2631 mends that (runs/config-verdict.rst).
Each has a directed test in the testbench that fails on the RTL before its
mend.

`signoff` (the installed sign-off command) is the tool this project needs
for sign-off; `make signoff` and `make release` call it.

**RTL freeze**: the RTL was frozen at commit 0a87121. 0c8954a changed
rtl/tlp_former.v after it, for the specification's rule that block ports are
registered and for r22's slack report (pw_ready into the posted-write output
register, -0.582 ns); the bench, mutants and coverage pass on it. The mends
of the four release 1.0 defects (652a34f, cc4e3cb) and of the configuration
verdict (3cb2631) change the RTL again.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Throughput of the workload at least 7.5 Gb/s | 7.553 Gb/s (`FIGURE ingress_gbps`) | `make signoff-function` in CI on ac6ab03 (RTL and bench of 2211e04); sign-off bench of r36 | met on RTL |
| Verdict within 6 cycles of the last beat | 5 cycles (`FIGURE verdict_cycles`) | `make signoff-function` in CI on ac6ab03; sign-off bench of r36 | met on RTL |
| Testbench, twelve runs | 16 of 16 bench items pass at seed 1, with `pw_ready` low on every beat position of a TLP and the directed tests of the four release 1.0 defects and of the configuration verdict, each of which fails on the RTL before its mend; 120 of 120 runs pass at seeds 2 to 11 (348 of 348 at seeds 2 to 30 on 858630f) | `make signoff-function` and `make bench-seeds` in CI on ac6ab03; runs/defects-1.0.rst, runs/config-verdict.rst, runs/bench-seeds.rst, runs/bench-ready.rst | met |
| Mutants caught (26 of 30 over all modules, 14 of 20 in control) | 26 of 30 and 19 of 20 (survivors 6, 11, 18, 20 and 111; the command's equivalence proof of 11 is undecided); 26 of 30 and 17 of 20 at release 1.0 | `make signoff-function` in CI on ac6ab03; r36; runs/mutants-survivors.rst, runs/mutants-yosys.rst | met |
| Coverage of lines and branches at least 90% | 99.626% of lines, 99.402% of branches | `make signoff-function` in CI on ac6ab03 | met |
| Placed setup, slow corner, 5% OCV, 250/240 ps, within -0.42 / -0.40 ns | WNS +0.071 ns core_clk, +0.882 ns pcie_clk after detailed placement; +0.067 / +0.847 ns after the tree and its repair (r36 at 1784e26: +0.112 / +1.059 and +0.217 / +0.610) | r43, 2211e04 (runs/r43-signoff.rst); the same figures in r44, b2c45b4 (runs/r44-signoff.rst) | met |
| No overflow hotspot in the bank channels | 0 overflow at every global route (soft blockages over the configuration and ring channels' mouths, which overflowed in r37 and r40); the router reached 0 violations in its first round, after each antenna round, and after the ECO and its antenna rounds | r43, 2211e04; the same in r44, b2c45b4 | met |
| Setup and hold at slow and fast, every mode, extracted | setup +0.17619 ns at slow (func and mbist), hold +0.038559 ns at fast, met at every corner and mode (r36 at 1784e26: +0.26624 / +0.02798); clocks pass in every mode and corner (port skew 0.24921 ns, clock slew 99.726 ps at typ; r38: 1.1661 ns and 157.65 ps); electrical: no pin over its slew, capacitance or fanout limit in any mode or corner (worst slew u_ring_sram A_DIN[32] 0.5855 ns against 0.5952 at slow, worst capacitance 597.5 fF against 600; r38: bank 5's slot 1 clock gate at 322.2 fF against 300) | r39 sign-off, eb106a5 | met |
| Outline 1.5:1, long edge north, 54% start; die at most 4,865,500 um2 | 2,692.80 x 1,806.84 um die (4,865,459 um2), 2,673.60 x 1,784.16 um core, 53.94% from the synthesized area of 0a87121; frozen in flow/config.mk, held by check_floorplan | check_floorplan on r22's placement | met |
| Planned size about 31,000 cells (doc/plan.rst corrected to the measured count) | 55,713 standard cells synthesized and 80,348 in the final layout without fill, decap and diodes, at 16 scoreboard entries; 10,971 flops, with the per-stream arrays and the configuration record store in flops | r22 | over the first plan, under the 62,000 limit |
| Scan: 8 chains by clock, shifted whole | 7 core_clk chains of 1,409 and 1,408 flops, 1 pcie_clk chain of 1,193, each shifted whole at 40 ns (SCAN PASS); a broken chain fails chain 3 alone | r39 final netlist, scan shift simulation | met |
| North pin order, test pins south | 183 north pins in flow/pin_order.txt order (provisional) | check_floorplan | met |
| SRAM outputs captured beside their pins | 864 capture flops, the farthest 31.6 um from its pin (limit 40), check_floorplan on the final layout; capture_keep.tcl moves them back after detailed placement (7 at r22) | r39 final layout, check_floorplan | met |
| Static IR drop 2% at 1.25 x workload power | worst static drop 1.3132% on VDD (15.8 mV), 1.1913% on VSS (14.3 mV), limit 1.6% (the 2% at 1.25 times); ir 2 of 2 (r36: 1.2664% and 1.1643%) | r39 sign-off, eb106a5 | met |
| Antenna, DRC and LVS clean | on r39: the kit's DRC deck passes (drc 3 of 3), routing and LVS pass every item (no short, open or port miss), no net breaks an antenna rule, and the strict antenna check finds no marker (r38: 12 markers on one gate, fanout36190/A at 200.07 against 200) | r39 sign-off, check_antenna_strict | met |
| Decap in half the free sites, spares 2% within 150 um | decap in 58.0% of the free sites (485,058 of 836,238); 2,112 spare cells in 176 groups, 2.61% of 81,031 instances; farthest core point 138.37 um from a spare (DECAP_SPARES PASS) | r39, check_decap_spares | met |
| Metal and active fill, no TopMetal2 (TM2.bR) | fill_active on r39's GDS: every density target met (figures of r36's GDS: Activ 36.21% (lowest window 32.04%), GatPoly 21.71%, Metal1 36.10%, Metal2 36.61% (lowest window 27.08%), Metal3 38.40% (30.60%), Metal4 37.93%, Metal5 38.23%, TopMetal1 40.45%); TM2.bR PASS on r39 (no TopMetal2 drawn) | r39 and r36, fill_active and check_tm2 | met |
| No control output unknown after reset (four-state) | RESET PASS on the RTL and the synthesized netlist; the RTL without the reset of ing_tready fails | r36, reset simulation | met |
| MBIST on the final netlist | all 14 macros pass (MBIST PASS), each port of every macro written and read at every address; a stuck bit in bank 3 sets fail bit 3 alone; the ring SRAM held off behind a clean fail word fails the run | r39 final netlist, MBIST simulation (cycle count of r36: 20,391 core_clk cycles, 172.8 us) | met |
| Constraints (SDC by mode, port budgets, exceptions) | sdc 33 of 33, constrained 26 of 26, exceptions 3 of 3 and crossings 8 of 8 pass on r39, and the early check of CI on the current SDC | r39 sign-off, eb106a5; CI | met |

Every miss of the sign-off command stands in signoff/pending with its figure
and cause.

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
| `bench-seeds` | scripts/bench_seeds.py | every bench run of design.json at seeds 2 to 11 (sign-off runs seed 1) on the bench that `make signoff-function` builds; `bench-seeds-bad` runs it on a stand-in bench (tests/cases/bench_seeds_bad.sh) that it must fail at seeds 3 and 4; in CI (runs/bench-seeds.rst) |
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
| `make ci` | everything CI runs (`.ci/run` calls it): model tests, unit benches, sign-off function checks with mutants and coverage, the bench at seeds 2 to 11, the flow through placement with its checks and their bad cases, early sign-off |
| `make signoff` | the layout from a clean build folder to the filled GDS, `signoff run` in every mode and corner, and the own checks above. It takes hours. |
| `make bench` | the testbench on the RTL through sign-off |
| `make bench-seeds` | every bench run at seeds 2 to 11 (`BENCH_SEEDS=first-last`), after `make signoff-function` |
| `make model-test` | pytest on the reference model |
| `make unit` | unit benches of each RTL group |
| `make model` | Murphi models, outside CI (a few minutes) |
| `make place` | the flow through global placement with its landing checks |
| `make eco` | ECO on the routed database (extracted parasitics; slew and capacitance, setup and hold repair; decap taken out beside new cells; incremental route), then its electrical pass (`make eco-electrical`, flow/eco_electrical.tcl: pins over a slew or capacitance limit and hold misses on the ECO's own extraction, sized or buffered, a clock buffer beside each clock gate whose output slew is over 0.4 ns and each register clock pin over the clock slew target, a diode beside each gate at 95% of its antenna ratio, routed and extracted again; the clock and antenna items since eb106a5, first run by r39); part of `make layout` between route and finish since 4785a11 (first run in full by r22; the electrical pass since fc58ec5, first run by r34) |
| `make views` | the hand-off views from the final database into build/flow/views/: filled GDS, LEF abstract with antenna figures, Liberty at slow, typ and fast (one corner a session), netlists with and without supply pins, SPEF at each corner from sign-off's extraction, and the SDC of each mode with the port delays as numbers |
| `make early` | sign-off's early check of constraints and taps on the placed database |
| `make fit-parasitics FIT_RUN=NAME` | flow/parasitics.tcl, the wire estimates before routing, fitted again on the routed database of a build and its slow extraction (scripts/fit_parasitics.py; runs/r31-estimates.rst) |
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
