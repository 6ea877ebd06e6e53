r22: make signoff of 18c7c97, with the ECO
==========================================

``make signoff`` in a clean clone of 18c7c97 (8 threads, 10 for detailed
routing and the ECO), the first full run with the ECO after routing in
``make layout`` and the spare grid at 170 um. Synthesis to the filled GDS
took 3 h 54 min (16:54 to 20:48); the sign-off targets then ran beside each
other.

Layout
------

::

   [INFO FLW-0961] 288 nets reach more than one channel of a column, 576 channel buffers.
   [INFO FLW-0975] 7 capture flops moved back beside their pins, 0 left where they are.
   [INFO FLW-0952] detailed placement: core_clk worst setup slack -0.047 ns
   [INFO FLW-0952] detailed placement: pcie_clk worst setup slack 0.025 ns
   [INFO FLW-0952] after the tree and repair: core_clk worst setup slack -0.018 ns
   [INFO FLW-0952] after the tree and repair: pcie_clk worst setup slack 0.021 ns
   Total          3470889        746188           21.50%             5 /  4 / 29
   [INFO FLW-0952] after repair at global route: core_clk worst setup slack -0.138 ns
   [INFO FLW-0952] after repair at global route: pcie_clk worst setup slack -0.214 ns
   [INFO RSZ-0032] Inserted 673 hold buffers.
   worst slack min -0.003

The 29 overflow of the first global route lay at x 1,900 to 2,000 um,
y 1,200 to 1,400 um, the west end of the channel between the ring table and
the low crossing SRAM, as in r21.

Detailed routing, eleven iterations and one antenna round (2 h 19 min)::

   iterations 0 to 10   53,541  26,142  22,945  1,840  580  325  165  110  110  64  29
   [INFO GRT-0015] Inserted 755 diodes.
   antenna round        16,822   2,673   2,160    823  642  595  392  388  336  322  73
   [INFO ANT-0002] Found 34 net violations.

r21 had 161 after its eleven iterations and 579 after the antenna round.
Of the 595 after the antenna round's fifth iteration, 271 lay at the mouth
of the west upper bank channel (x 700 to 800, y 800 to 900 um) and 110 at
the mouth of the east lower one (x 1,800 to 1,900, y 300 to 400 um), where
the round's diodes went beside the channel buffers.

The ECO (flow/eco.tcl as of 18c7c97, 50 min), extracted with OpenRCX::

   [INFO FLW-0981] before the ECO: slow setup worst -1.898 ns, 9 endpoints failing, total -3.183 ns, u_xing_hi.a_cmp_bit_q$_DFF_PN0_/Q to u_xing_hi.a_fail_q$_DFFE_PN0P_/D
   [INFO FLW-0981] before the ECO: fast hold worst -0.025 ns, 1 endpoints failing, total -0.025 ns, u_packet_buffer.bank[3].slot0_data[0]$_DFF_PN0_/Q to u_packet_buffer.bank[3].u_bank.u_macro/A_DIN[0]
   [INFO FLW-0980] ECO: 89 cells added (89 sg13g2_dlygate4sd3_1), 727 removed, 10 resized, 0 moved, 104 pins reconnected; 216 nets to route again.
   ECO route            703  208  198  64  56  56  2  2  2  2
   [INFO FLW-0984] ECO route: 2 violations left.
   [INFO ANT-0002] Found 36 net violations.
   [INFO FLW-0981] after the ECO: slow setup worst -0.535 ns, 1 endpoints failing, total -0.535 ns, u_xing_hi.a_cmp_bit_q$_DFF_PN0_/Q to u_xing_hi.a_fail_q$_DFFE_PN0P_/D
   [INFO FLW-0981] after the ECO: fast hold worst 0.080 ns, 0 endpoints failing, total 0.000 ns

The ECO's route also took up the router's violations, from 73 to 2. The
setup miss left is the MBIST compare of the high crossing SRAM, whose fail
flop stood 1,554 um from its macro (runs/r23-mouth-compare.rst, fixed for the
next run by 1d43130).

Sign-off
--------

``signoff run signoff/teide_sgw.toml --record -j 12`` from 20:48. Group
lines from the run's output (figures as printed)::

   PASS  lock          2 of 2     PASS  grid          7 of 7
   PASS  design       14 of 14    PASS  coverage     11 of 11
   PASS  size          2 of 2     PASS  parasitics    3 of 3
   PASS  structure     7 of 7     PASS  corners      15 of 15
   PASS  placement     3 of 3     PASS  gatesim      22 of 22
   PASS  bench        15 of 15    PASS  exceptions    3 of 3
   PASS  crossings     8 of 8     PASS  constrained  26 of 26
   PASS  equiv         6 of 6     PASS  sdc          33 of 33
   PASS  macros       19 of 19    PASS  power         4 of 4
   PASS  mutants       2 of 2     PASS  ir            2 of 2
   OPEN  antenna       0 of 1     OPEN  slack        55 of 57
   OPEN  electrical   12 of 28    OPEN  clocks       21 of 24
   OPEN  lvs          12 of 13    OPEN  routing       4 of 6

The last groups::

   OPEN  drc           3 of 8     PASS  rtl           6 of 6     (6,692 s)
   PASS  goals         2 of 2     FAIL  record        0 of 1
   N/A   levels, faults
   SIGNOFF FAIL teide_sgw (not signed off): 22 passed; failed: record; open: routing, antenna, drc, lvs, slack, clocks, electrical

The record item failed only on the pending row for r21's missing
runs/signoff.csv, under which nothing failed any more ("remove the row");
the run wrote its 15 figures to runs/signoff.csv, committed from this run,
and the row is gone. The kit's deck (drc, 6,419 s) failed its density items
alone: M2.j and M3.j at (1,346.40, 903.42), M2Fil.h in 12 windows, M3Fil.h in
2 and TM2.c. No spacing, width or short item failed (r21: 60 at the mouth of
the west upper bank channel). The figures include 126.51 mW of power at the
workload, 1,470,850 um2 of cells and 5.53 m of wire.

Worst of each open group::

   fail nets: 36 nets break an antenna rule: net30325 on Metal3 at hold34370/A (ratio 211.21, at most 200.00), net29377 on Metal3 at _196738_/B (ratio 336.12, at most 200.00), ...
   fail setup/func/slow_1p08V_125C: -1.2918 ns (at least 0), u_xing_hi.a_cmp_bit_q$_DFF_PN0_/Q to u_xing_hi.a_fail_q$_DFFE_PN0P_/D; 67 of 24268 endpoints miss, by 11.48 ns in all
   fail slew/func/slow_1p08V_125C: 148 pins over; worst _191282_/A_N 3.614 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 30 pins over; worst place31442/X 376.6 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 22 pins over; worst u_packet_buffer.bank[0].u_bank.u_macro/A_BIST_WEN 0.9686 ns (at most 0.476)
   fail slew/func/typ_1p20V_25C: 330.81 ps (at most 150), u_packet_buffer.bank[4].tail$_DFFE_PN0P_/CLK; 26 of 10971 pins over    (clocks)
   fail shorts: 1 shorts: VSS [FILLER_470_3498/VSS (1689.12, 1789.83)] with net36396 [hold36397/X (636.24, 1355.13)]    (lvs)
   fail rules/Short/Metal4: 2 in violations.txt: VSS and net36396 at 659.040 1344.000 um, VSS and net36396 at 659.040 1344.818 um

Hold passes at every corner and mode. The failing setup endpoints at slow
are the MBIST compares of both crossing SRAMs (-1.292 and -0.456 ns), whose
fail flops stood far from their macros, and paths of u_config_unit
(drain_value_q, -0.563 ns), u_tlp_former (pw_data_q from the pw_ready port,
-0.582 ns) and u_tlp_builder (xa_din_q, -0.445 ns). The flow's own figure
after the ECO was -0.535 ns on one endpoint: sign-off's extraction at the
slow corner takes the rules' capacitance times 1.12, and the flow's takes it
as it is. Static IR drop with the six feed points of each rail: VDD 15.2 mV
(1.27%), VSS 14.1 mV (1.18%), limit 1.6%.

Own scripts
-----------

``make -k -j1`` of the own checks beside the sign-off run::

   check_floorplan: 1 failed                 FAIL  scan_en reaches 7710 of 10971 scan enables
   SCAN PASS                                 (8 chains shifted whole, 2,920 shifts a clock in 380 s)
   scan-sim-bad                              netlist: cannot find the SCD pin of u_ingress_port.ip_keep[2]$_DFFE_PN0P_
   RESET PASS                                (RTL and synthesized netlist; the patched RTL fails)
   MBIST PASS                                (20,391 core_clk cycles, no failing port)
   DECAP_SPARES PASS                         (decap 59.1% of free sites; farthest point 138.37 um from a spare)
   check-decap-spares-bad                    failed the damaged database without both decap and reach
   TM2.bR PASS                               (no TopMetal2; the bad GDS fails)
   fill-gds-bad                              rejected: AFil.g global Activ density 9.59% is below 35%
   VIEWS PASS                                (five damaged copies fail)
   check-antenna-strict-bad                  passed the good layout and rejected the plate
   ANTENNA_STRICT FAIL                       417 antenna markers with the diode counted layer by layer (Ant.b_Metal4 91, Metal5 91, TopMetal1 91, TopMetal2 91, Metal3 51, Metal2 2)

Three of these failures were faults of the checks, fixed after the run and
run again by hand on r22's databases:

- check_floorplan traced scan_en through buffers only, and a hold delay cell
  on one branch hid 3,261 enables. With delay cells followed (c8a3d51) it
  passes on 6_final.odb: all 10,971 reached.
- The chain break of scan-sim-bad looked for the victim's scan input as a
  plain name, and r22's netlist writes it escaped (\\ip_data[63]). With
  both forms (41dd6ab) the break is made; the first rerun then ran out of the
  simulations' 900 s beside the sign-off run at shift 2,828 of 2,920, so the
  limit is now 2,400 s, and the rerun failed chain 3 alone (1,408 shifts for
  1,409 flops), as it must.
- check-decap-spares-bad removed one spare group, and at the 170 um grid the
  reach without it is 141.80 um, under the limit. It now removes the five
  groups within 200 um of the center (adcb62f) and fails both decap (27.9%)
  and reach (214.25 um).

Clock slew at the bank registers
--------------------------------

Sign-off's clock group read 330.81 ps of slew at typ (limit 150) on 26
register clock pins, the worst u_packet_buffer.bank[4].tail. On r22's final
database that flop hangs directly on clknet_7_84_0_core_clk_regs, whose
sg13g2_buf_16 stood at (2,311.7, 767.3) um, north of banks 5 and 6, while its
registers and leaf buffers lay 430 to 530 um south in the east lower bank
channel. flow/cts_repair.tcl moves a clock buffer to the middle of its loads
when it stands more than 100 um from their box, but the tree's dummy load
clkload48 sat beside the buffer and stretched the box over it. The dummy loads
are now left out of the box and go with the buffer. On r23b's placement
(r23c, the tree step alone, 4 threads) 79 buffers moved in the first pass
against 58, the clock buffers that drive a register more than 200 um away fell
from 16 to 13, and the worst setup after the tree and repair read -0.025 ns
against +0.012 ns (core_clk), hold +0.080 ns. The slew at typ after routing
has not been measured for this change.
