r25: make signoff of 1750970, the baseline of the closure
========================================================

r25 is ``make signoff`` from a clean clone of 1750970, the first full run
with the changes since r22: MBIST fail flops beside their compares and
channel buffers beside their pins (1d43130), the ECO's design repair
(3a30eb1), clock buffers no longer held by the tree's dummy loads
(337f1ff) and the Metal2 and Metal3 fill in the GDS (ab1b9f7). It ran on ten
router threads and eight for the other stages, beside trials at low priority
on the same machine.

The run stopped in the ECO. Its first openroad session crashed with signal 11
right after the extraction of 5_3_fillcell.odb, while it propagated arrivals
for the first timing summary::

   2# sta::dbNetwork::vertexId(sta::Pin const*) const
   4# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)
   8# sta::DispatchQueue::dispatch_thread_handler(unsigned long)
   make[2]: *** [flow/flow.mk:94: eco] Error 2

The crash sits in the seeding of the port delays that count from a
reference pin (the SDC's at_mean_arrival), on ten threads, with the SDC read
before the SPEF. r22 ran the same script to its end. Since 21a6f18 the ECO
reads the SDC after the SPEFs, for the correlation of runs/r22-correlation.rst.
Whether that also avoids the crash is not known: the crash was seen once and
not reproduced.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r25
     - r22
   * - placement repair, core / pcie (ns)
     - +0.155 / +0.419
     - not in the record
   * - detailed placement
     - -0.013 / +0.346
     - -0.047 / +0.025
   * - after the tree and repair
     - -0.025 / +0.175, 1,090 hold buffers
     - not in the record
   * - global route overflow: first route, after design repair, after repair
     - 0, 1, 1
     - 29, 30, 30
   * - setup at global route, before and after repair (ns)
     - -0.858 / -1.105, then -0.348 / +0.082
     - not in the record
   * - router violations after iterations 0 to 10
     - 50,636, 24,282, 22,015, 1,177, 439, 151, 96, 14, 2, 2, 2
     - 29 after iteration 10
   * - antenna round
     - 341 antenna violations, 719 diodes, then 15,935 down to 5
     - 755 diodes, 73 violations left
   * - antenna nets after routing (check_antennas)
     - 27
     - 34
   * - detailed routing time
     - 3 h 01 min on ten threads (loaded machine)
     - 2 h 20 min

After its antenna round the router was left with 5 violations instead of
r22's 73. The antenna nets fell from 34 to 27. At global route the worst
setup paths were the reset handshake's request (u_reset_control.request,
whose hold fans out to every unit) into u_tlp_builder.xa_din_q and the
pw_ready port into the tlp former's output register. 0c8954a moves the
latter's cause into a register.

Fill of the routed database before the ECO
-------------------------------------------

With the ECO crashed, ``make finish gds`` ran on r25's routed database as it
left the router (5 violations), to measure the fill and to give sign-off a
layout. The fill step's own measurement passed every density target
(``PASS  Activ, GatPoly and metal density targets met``, 15 min 28 s)::

   AFil.g        >= 35%    35.97%    35.97%  global Activ
   AFil.g2       >= 25%    32.00%    32.00%  lowest 800 um window
   GFil.g        >= 15%    21.92%    21.92%  global GatPoly
   M2.j          >= 35%    19.54%    36.85%  global Metal2
   M2Fil.h       >= 25%     8.43%    26.38%  lowest 800 um window of Metal2
   M3.j          >= 35%    24.78%    38.59%  global Metal3
   M3Fil.h       >= 25%    12.88%    30.72%  lowest 800 um window of Metal3
   M4.j          >= 35%    37.81%    37.81%  global Metal4
   M5.j          >= 35%    38.29%    38.29%  global Metal5
   TM1.c         >= 25%    40.45%    40.45%  global TopMetal1

The margins are small: global Activ 0.97 points and the lowest Metal2 window
1.38 points over their limits.

Sign-off on the layout before the ECO
-------------------------------------

``signoff run --only routing,lvs,antenna,slack,clocks,electrical`` on that
layout, ten threads. Sign-off's worst setup equals the flow's figure before
the ECO, read with sign-off's parasitic corners on the same routed
database (-2.217 ns), which confirms the correlation of 21a6f18 on a second
database::

   fail setup/func/slow_1p08V_125C: -2.2164 ns (at least 0), u_core_mbist.func_block_q$_DFFE_PN0P_/Q to u_packet_buffer.bank[0].u_bank.u_macro/A_MEN; 284 of 24269 endpoints miss
   fail slew/func/slow_1p08V_125C: 135 pins over; worst _214438_/B1 3.907 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 45 pins over; worst place31696/X 457.1 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 17 pins over; worst u_packet_buffer.bank[4].u_bank.u_macro/A_BIST_ADDR[0] 0.7288 ns (at most 0.476)
   fail slew/func/typ_1p20V_25C: 288.46 ps (at most 150), u_e2e_checker.older_q[174]$_DFFE_PN0P_/CLK; 4 of 10971 pins over
   fail nets: 27 nets break an antenna rule: net30090 on Metal3 at channel_buffer_57/A (ratio 209.33, at most 200.00) ...

.. list-table::
   :header-rows: 1

   * - Group
     - r25 before the ECO
     - r22 after its ECO
   * - slack
     - 55 of 57, setup -2.216 ns on 284 endpoints, hold met
     - 55 of 57, setup -1.292 ns on 67 endpoints, hold met
   * - clocks
     - 21 of 24, 288.46 ps at typ on 4 pins
     - 330.81 ps at typ on 26 pins
   * - electrical
     - 9 of 28, 135 slew and 45 capacitance pins at slow, 17 slew at typ
     - 148 slew and 30 capacitance pins at slow
   * - antenna
     - 27 nets
     - 36 nets
   * - routing, lvs
     - routing 4 of 7 and lvs 12 of 13: two shorts left by the router (VSS with clknet_leaf_558_core_clk_regs on Metal4 at 2,297.76, 1,277.06 um, beside the ring SRAM, and net29330 with net29689 on Metal5 at 776.66, 1,282.68 um)
     - 4 of 6 and 12 of 13, one short

The worst clock pin is the one that the tree step of 4d64caa moves (628 ps
at r25's first global route, 130 ps in trial r26), and the BIST inputs over
their limit are those that its BIST buffers drive from beside the pins.

The ECO on four threads
-----------------------

The ECO of 4125e1d (timing on one thread) ran to its end on a copy of r25's
routed database, with the router on four threads, in 1 h 57 min, of which
the detailed route of the changed nets took 1 h 41 min. It took out every
fill cell and 2,469 decap cells beside the cells that it added or resized,
so the route began from 5,224 violations and came down to 4 in 17
iterations::

   [INFO FLW-0980] ECO: 134 cells added (91 sg13g2_dlygate4sd3_1, 43 sg13g2_buf_1), 2469 removed, 153 resized, 0 moved, 451 pins reconnected; 722 nets to route again.
   [INFO FLW-0984] ECO route: 4 violations left.
   [INFO FLW-0981] after the ECO: slow setup worst -0.481 ns, 20 endpoints failing, total -2.105 ns, pw_ready to _214856_/D
   [INFO FLW-0981] after the ECO: fast hold worst 0.075 ns, 0 endpoints failing, total 0.000 ns, u_packet_buffer.bank[7].slot1_data[26]$_DFF_PN0_/Q to u_packet_buffer.bank[7].u_bank.u_macro/A_DIN[26]
   [INFO FLW-0987] after the ECO: 41 slew and 34 capacitance violations

.. list-table::
   :header-rows: 1

   * - Figure (flow, sign-off's parasitic corners)
     - before the ECO
     - after the ECO
   * - slow setup, worst and failing endpoints
     - -2.217 ns, 284
     - -0.481 ns, 20
   * - fast hold
     - +0.027 ns
     - +0.075 ns
   * - slew and capacitance violations
     - 135 and 49
     - 41 and 34
   * - router violations
     - 5
     - 4

The worst path left is pw_ready into the posted-write output register, which
0c8954a has since replaced by a register and an output stage. The four
router violations are two Metal4 shorts, each a signal wire that runs a
micron or two into an SRAM over its supply pin: clknet_leaf_558_core_clk_regs
with VSS at 2,297.3, 1,276 um over the ring SRAM's VSS! pin (the short of the
run's own route), and net31693 with VDD at 778.1, 1,344 um over the state
SRAM's VDD! pin. The SRAM LEFs block Metal4 over the whole macro except on
those pins. 72ee346 puts a Metal4 obstruction over each SRAM from the
global route on. The ECO's design repair left most slew and capacitance
misses in place, which is the next thing to fix in the ECO.

Not run
-------

``make signoff``'s sign-off step and own scripts did not start. Sign-off was
not run on the ECO's database.
