r21: sign-off of the first make signoff from a clean clone
==========================================================

``make signoff`` in a clean clone of 6d24c85: the layout of
runs/r21-channels.rst, then ``make -k -j2 signoff-run signoff-scripts``
(``signoff run signoff/teide_sgw.toml --record -j 12`` and the project's own
scripts). The sign-off run started at 14:50. Its group lines, from the
run's output (figures as printed; ``[open: ...]`` tails of the old pending
rows left out)::

   PASS  design       14 of 14    PASS  corners      15 of 15
   PASS  size          2 of 2     PASS  gatesim      22 of 22
   PASS  structure     7 of 7     PASS  constrained  26 of 26
   PASS  placement     3 of 3     PASS  exceptions    3 of 3
   PASS  bench        15 of 15    PASS  sdc          33 of 33
   PASS  equiv         6 of 6     PASS  power         4 of 4
   PASS  crossings     8 of 8     PASS  macros       19 of 19
   PASS  grid          7 of 7     PASS  mutants       2 of 2
   PASS  coverage     11 of 11    PASS  ir            2 of 2
   PASS  parasitics    3 of 3
   OPEN  slack        52 of 57    OPEN  antenna       0 of 1
   OPEN  clocks       21 of 24    OPEN  routing       4 of 13
   OPEN  electrical    9 of 28    OPEN  lvs          12 of 13
                                  OPEN  drc           3 of 13

Worst of each open group::

   fail setup/func/slow_1p08V_125C: -2.3949 ns (at least 0), u_xing_lo.a_cmp_bit_q$_DFF_PN0_/Q to u_xing_lo.a_fail_q$_DFFE_PN0P_/D; 101 of 24268 endpoints miss, by 19.5 ns in all
   fail hold/func/fast_1p32V_m40C: -0.016697 ns (at least 0), u_buffer_manager.link_din[28]$_DFFE_PN0P_/Q to u_release_scoreboard.stream[9].credit_q[7]$_DFF_PN0_/SCD; 2 of 24231 endpoints miss
   fail slew/func/typ_1p20V_25C: 338.73 ps (at most 150), u_packet_buffer.bank[0].head$_DFFE_PN0P_/CLK; 13 of 10971 pins over
   fail slew/func/slow_1p08V_125C: 193 pins over; worst _191508_/A_N 4.458 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 34 pins over; worst place31581/X 449 fF (at most 300)
   fail nets: 30 nets break an antenna rule: ... net32063 on Metal4 at channel_buffer_117/A (ratio 406.72, at most 200.00) and 27 more
   fail shorts: 179 shorts: channel_net_493 to net29810 on Metal2 at 742.800 845.880 um, ...
   fail shorts: 9 shorts: VDD [FILLER_205_3039/VDD (1468.80, 788.13)] with VSS ...      (lvs)
   fail rule/M2.b: 28 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (743.62, 848.72) ...
   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
   fail rule/M2Fil.h: 14 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
   fail rule/M3Fil.h: 3 of '5.18. M3Fil.h: ...'
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The other DRC items: M3.b 7, M4.b 19, M5.b 4 and M2.a 2, all at the mouth of
the west upper bank channel but M2.a (1,890.30, 349.89). Static IR with the
six feed points of each rail (the ir group's own analysis files): VDD worst
15.4 mV (1.28%), VSS 13.8 mV (1.15%) at 0.127 W.

The kit's DRC deck ran on a layout of the block for the first time. Its
density items are the fill's (the platform's metal fill rules do not reach
35% global Metal2 and Metal3); TM2.c asks for TopMetal2, which the
requirements give to the chip, so it cannot be met at the block and is
listed in signoff/pending as misstating them.

The rtl group was still running when this record was written (an abc
proof since 16:01), so the run had not ended and runs/signoff.csv is not
written; the groups above are final.

Own scripts (signoff-scripts, same run)
---------------------------------------

::

   check_floorplan: all passed              (capture flops at most 30.0 um from their pins)
   SCAN PASS                                 (8 chains shifted whole; the broken chain fails)
   RESET PASS                                (RTL and final netlist; the patched RTL fails)
   MBIST PASS                                (20,391 core_clk cycles; the faulty macro fails)
   DECAP_SPARES FAIL                         (decap 59.2% of free sites; farthest point 151.22 um from a spare)
   TM2.bR PASS                               (the bad GDS fails)
   VIEWS PASS                                (LEF and three Liberty views; five damaged copies fail)
   check_antenna_strict failed the good layout; ANTENNA_STRICT FAIL (klayout wrote no report)

The strict antenna check could not run: KLayout took its relative report
path from the GDS's folder. Fixed in 67d7a67 (its good case then passed and
its plate failed); its run on r21's GDS was started again by hand and had
not ended at this commit. The spare reach is fixed at the floorplan by
3541ce3 (138.37 um), not yet through a layout.
