# Teide-SGW

Teide-SGW is the Ethernet-to-PCIe safety gateway bridge of a zonal controller.
It takes frames from the zone switch on a 64-bit AXI4-Stream, checks their
AUTOSAR E2E Profile 4 protection (CRC-32P4, Data ID, length, counter window,
timeout) against per-stream state, holds each frame in a 32 KB page buffer of
eight SRAM banks until its verdict is known, releases it per stream as the host
returns ring credit, and writes it into a ring of 2 KB slots in host memory as
PCIe posted writes. It is built flat in IHP SG13G2 with 14 SRAM macros,
core_clk at 118 MHz and pcie_clk at 125 MHz.

![Placed block](runs/placed.png)

The placed block (run r6): SRAM macros in blue, standard-cell density in grey,
signal pins in red on the north and south edges.

The specification is in doc/: [plan](doc/plan.rst) (design, budgets,
floorplan, clocking, power), [interface](doc/interface.rst) (ports, formats,
registers, outcomes where requests meet), [units](doc/units.rst),
[design review](doc/design_review.rst), [protocol models](doc/models.rst) and
[integration notes](doc/integration.rst).

## Status

The design is **not signed off**. It is built at full size (every unit, all 14
SRAM macros) and placed on its floorplan; clock tree, routing, fill and the
full sign-off run have not been done yet. Figures name their run (runs/) and
commit.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Throughput of the workload at least 7.5 Gb/s | 7.553 Gb/s (`FIGURE ingress_gbps`) | sign-off bench, 0a87121 | met on RTL |
| Verdict within 6 cycles of the last beat | 5 cycles (`FIGURE verdict_cycles`) | sign-off bench, 0a87121 | met on RTL |
| Testbench, eleven runs | 15 of 15 bench items pass | sign-off bench, 0a87121 | met |
| Mutants caught (26 of 30 over all modules, 14 of 20 in control) | 26 of 30 and 17 of 20 | runs/mutants-yosys.rst | met |
| Setup at slow corner, 5% OCV, 250/240 ps | WNS -0.033 ns core_clk, -0.243 ns pcie_clk after placement repair | r6, 0a87121 | placement goal (-0.42/-0.40) met; not routed |
| No overflow hotspot in the bank channels | global-route estimate: 15,268 overflow, 169 gcells in the bank channels | r5, 685f28b | not met |
| Hold at slow and fast | not run | | open |
| Outline 1.5:1, long edge north, 54% start | 2,692.80 x 1,806.84 um die, 54% from the synthesized area | r6, check_floorplan on r4 | met |
| Planned size about 31,000 cells | 55,761 logic cells at 16 entries (the nearest in 16 to 48; 60,016 at 32) | r1, r6 | over the plan, under the 62,000 limit |
| Scan: 8 chains by clock | 7 x 1,406 or 1,405 core_clk flops, 1 x 1,105 pcie_clk flops | check_floorplan on the placement | stitched; shift simulation not written |
| North pin order, test pins south | 183 north pins in flow/pin_order.txt order (provisional) | check_floorplan | met |
| Static IR drop 2% at 1.25 x workload power | not run | | open |
| Antenna, fill, decap, spare cells | not run | | open |
| DRC and LVS clean | not run | | open |
| Constraints (SDC by mode, port budgets, exceptions) | early sign-off: lock, sdc, constrained, exceptions pass | early on r4 (CI) | met before routing |

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | Verilog RTL, one module per file; `teide_sgw` is the top |
| tb/ | self-checking top-level testbench (eleven runs) |
| model/ | Python reference model and the Murphi models |
| constraints/ | SDC by mode: func, shift, mbist |
| flow/ | OpenROAD-flow-scripts configuration and the floorplan, pin, power-grid, scan and repair hooks |
| scripts/ | own checks that sign-off does not make |
| signoff/ | sign-off configuration and the locked limits |
| tests/ | unit benches, fault simulations, model tests; inputs in tests/cases/ |
| runs/ | table of runs, run records, layout picture and report excerpts |

## Running

| Command | What it does |
|---|---|
| `make ci` | everything CI runs (`.ci/run` calls it) |
| `make bench` | the testbench on the RTL through sign-off |
| `make model-test` | pytest on the reference model |
| `make unit` | unit benches of each RTL group |
| `make model` | Murphi models, outside CI (a few minutes) |
| `make place` | the flow through global placement with its landing checks |
| `make flow-all` | the flow through detailed placement and the floorplan check |
| `make early` | sign-off's early check of constraints and taps on the placed database |

## Tools

The project needs these installed tools, used where they lie:

- `signoff` (1.6d), the project's sign-off. Only SIGNOFF PASS signs off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, OpenROAD,
  Yosys 0.69, the IHP SG13G2 kit in `$PDK_ROOT` (standard cells and SRAM macros).
- Verilator 5.046 and Icarus Verilog 13 for simulation.
- rumur (Debian package) for `make model`, Python 3 with pytest.
