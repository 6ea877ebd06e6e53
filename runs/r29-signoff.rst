r29: make signoff of 4389188 (global route on from 72ee346)
===========================================================

r29 is ``make signoff`` from a clean clone of 4389188 on this machine's
pinned thread counts (eight, ten for the router). It is the first full run
with the registered pw_ready and its output stage (0c8954a), the clock
buffer moves and BIST buffers (4d64caa), sign-off's parasitic corners in the
ECO with a setup margin of 0.2 ns (21a6f18), the antenna diodes at global
route (f602432), the signal cells moved to their loads' side of the SRAMs and
the pw_ready pin beside pw_valid (4389188). The clone was brought to 72ee346
while its clock tree step ran: that commit changes only
flow/global_route.tcl (a Metal4 obstruction over each SRAM), which no stage
before the global route reads, so the run is the same as one of 72ee346.

To global route
---------------

The channel between the ring SRAM and the low crossing SRAM, where r27
overflowed, no longer holds cells whose loads stand across a macro, and the
global route came out with no overflow at any of its five routes. It took
15 minutes, against 2 h 16 min to r27's stop (its congestion iterations).

.. list-table::
   :header-rows: 1

   * - Step
     - r29
     - r27
   * - signal cells moved to their loads' side (placement repair, BIST buffers, tree repair)
     - 248, 36, 13
     - none
   * - detailed placement, setup core / pcie (ns)
     - -0.191 / +0.835
     - -0.023 / +0.343
   * - after the tree and repair (ns)
     - +0.207 / +0.770, hold +0.078
     - +0.171 / +0.270
   * - register clock pin slew at slow after the tree
     - 0.120 ns worst
     - not read
   * - first global route: overflow, setup core / pcie (ns)
     - 0, -1.110 / -0.455
     - 17, -1.627 / -0.981
   * - after repair and antenna diodes (ns)
     - 0, +0.108 / +0.326, hold +0.080
     - 21 (stopped), -0.134 / -0.510
   * - antenna nets on the global route before the diodes, diodes
     - 310, 3,765
     - 312, 3,810
   * - antenna nets at the end of the step
     - 0
     - not reached

The worst pcie_clk path at global route no longer starts at pw_ready's
register, which now stands beside its pin near the take logic.

Detailed routing
----------------

The router converged in its first round for the first time at this size:
53,974 violations after its first pass, 2,100 after the fourth, 194 after
the ninth and none after the fifteenth (1 h 25 min on ten threads). The
violations that lasted longest sat in two places, both at an SRAM's pin
edge: west of bank 6's north-west corner (x 1,780 to 1,900 um, y 760 um, the
bank's output nets, 225 of 506 at the fifth pass) and east of the state
SRAM's east end (x 780 to 860 um, y 1,300 to 1,360 um, the configuration
unit's entry clocks, at a local cell density of 0.73). The antenna round put
in 57 diodes and its route came back to none in seven passes (14 min)::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 57 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 2 net violations.
   [INFO FLW-0997] detailed routing: 0 violations left

The step took 1 h 46 min (r25: 3 h 1 min, 5 violations left). Two nets
still broke the antenna rule after the one round that flow/config.mk
allowed (net32300, cumulative ratio 261.34 on Metal5 at four buf_1 inputs,
and u_buffer_manager.wr_data[47], 209.93 on Metal3); 2209a85 allows up to
three rounds, and 62b1136 gives the ECO rounds of its own.

The ECO of 4389188
------------------

Timed with sign-off's parasitic corners, the routed database read -1.462 ns
of setup at slow on 87 endpoints, hold met (+0.015 ns at fast), and 237
slew and 94 capacitance misses. The ECO of 4389188 (flow/eco.tcl before
62b1136) made setup worse. Its design repair put in 123 sg13g2_buf_1 cells,
which its timing saw only on their pin loads, and after its route and a new
extraction the worst path ran from the MBIST address register into a bank's
A_BIST_ADDR through them::

   [INFO FLW-0980] ECO: 190 cells added (67 sg13g2_dlygate4sd3_1, 123 sg13g2_buf_1), 2274 removed, 86 resized, 0 moved, 920 pins reconnected; 614 nets to route again.
   [INFO FLW-0984] ECO route: 0 violations left.
   [INFO FLW-0981] after the ECO: slow setup worst -2.816 ns, 703 endpoints failing, total -205.868 ns, u_core_mbist.bist_addr_q[0]$_DFFE_PN0P_/Q to u_packet_buffer.bank[1].u_bank.u_macro/A_BIST_ADDR[0]
   [INFO FLW-0981] after the ECO: fast hold worst 0.004 ns, 0 endpoints failing, total 0.000 ns, u_credit_crossing.cred_stream_q[4]$_DFFE_PN0P_/Q to u_release_scoreboard.stream[2].credit_q[2]$_DFF_PN0_/SCD
   [INFO FLW-0987] after the ECO: 157 slew and 81 capacitance violations

Its route needed 2 h 22 min on ten threads, most of it in single-threaded
tails of up to 40 minutes a pass. The ECO takes out every fill cell and
legalizes its new cells into sites under existing wires, so its first pass
starts from thousands of violations (8,738) on nets that it did not change.

The run was stopped in its finish step, since this ECO's result is worse
than the database before it and the machine's memory was needed: the
sign-off run beside it had been killed by the kernel's out-of-memory killer
(11.5 GB). The ECO of 62b1136 (runs/r30-eco-repair.rst) was started on a
copy of r29's routed database instead (r29b below).

Sign-off on the layout before the ECO
-------------------------------------

Since r29's ECO result was worse than its input, we took the routed
database before the ECO (5_3_fillcell.odb as 5_route.odb) through ``make
finish gds`` in a clone of 62b1136 (the finish and fill steps have not
changed since 4389188) and ran sign-off's layout groups on it with ``signoff
run --only``. The first such run was killed by the kernel's out-of-memory
killer at 11.5 GB, beside two ECOs, the strict antenna check and CI, after
its first groups had reported; routing, antenna, ir, drc and lvs ran again
on their own.

.. list-table::
   :header-rows: 1

   * - Group
     - r29 before the ECO
     - r25 before its ECO
   * - slack
     - 55 of 57: setup -1.4617 ns at slow in func and mbist, 87 of 24,410
       endpoints, 21.29 ns in all; hold met
     - -2.2164 ns, 284 endpoints
   * - clocks
     - every item passes; only the stale pending row fails
     - 288.46 ps at typ on 4 pins
   * - electrical
     - 9 of 28: 237 slew and 93 capacitance pins at slow, 5 and 73 at typ,
       1 and 37 at fast
     - 135 and 45 at slow, 17 slew at typ
   * - antenna
     - 2 nets
     - 27 nets
   * - routing, lvs
     - every item passes; only the stale pending rows fail
     - routing 4 of 7, lvs 12 of 13, two router shorts
   * - own strict antenna check
     - 32 markers (Ant.b on Metal3 to TopMetal2 at 6 each, Metal2 2; 47 min)
     - not run (r22: 417)
   * - size, structure, placement, crossings, equiv, grid, parasitics,
       corners, constrained, exceptions, sdc, gatesim, power, macros
     - pass
     - not run

The flow's ECO read -1.462 ns before its repair on the same database, so
flow and sign-off agree on a third database. The worst path runs from
u_tlp_former.buffer_read[2] through four sg13g2_buf_1 placement buffers that
drive 65 to 263 fF once routed (1.1 to 1.5 ns each)::

     7   65.2700    0.4170    0.5362    2.7977 ^ place30103/X (sg13g2_buf_1)
     8  262.6768    1.6527    1.3713    4.1690 ^ place30102/X (sg13g2_buf_1)
     7  167.8042    1.0609    1.1461    5.3151 ^ place30100/X (sg13g2_buf_1)
     4  253.9956    1.5955    1.4628    6.7779 ^ place30099/X (sg13g2_buf_1)
                                       -1.4617   slack (VIOLATED)

Of the 93 pins over the capacitance limit at slow, 80 are sg13g2_buf_1
outputs (place31844/X 567.5 fF against 300). The repairs size their buffers
on estimates that come out a third lighter than the extracted wires
(runs/r30-eco-repair.rst), so d446217 keeps sg13g2_buf_1 out of every step.
The slew misses at typ are no longer the SRAM BIST inputs (r25: 17) but
u_xing_hi's A_DIN[7] and A_ADDR pins (0.705 ns against 0.476).

drc and ir
----------

Sign-off's drc and ir groups ran again on their own on the same layout
(``signoff run --only drc,ir -j 4 --out build/signoff-pre-eco3``), since the
earlier run had been stopped with the session before its end::

   PASS  ir           2 of 2 items passed, 3505 s
   FAIL  drc          3 of 4 items passed, 4299 s
           fail pending/*: nothing fails under the pending row teide_sgw:drc: remove the row
           note: density was not checked

The kit's deck ran 862 rules on 6_filled.gds with no marker, and the GDS
holds every shape and cell of the database. r22's density misses (Metal2 and
Metal3) were on its own fill; the density deck itself is the chip's now, and
fill_active measures density in the flow (Metal2 36.65%, lowest window
26.95%). The drc pending row is removed. The static drop from the six taps
per rail is 1.2758% on VDD (15.3 mV at clkbuf_leaf_84_pcie_clk_regs) and
1.2154% on VSS (r22: 1.27% and 1.18%), against 1.6%.

The 32 markers of the own strict antenna check all lie on the two nets of
sign-off's antenna group: four gate shapes of u_buffer_manager.wr_data[47]
at (1115.2 to 1115.8, 771.7 to 774.3) with a cumulative ratio of 210.19
from Metal3 up, and two of net32300 at (991.7 to 991.9, 492.0 to 494.4) with
262.06 from Metal2 up. Each is counted once on every layer from the one that
breaks the rule to TopMetal2.

The ECO of 62b1136 on r29's routed database
-------------------------------------------

The ECO of 62b1136 was run on copies of r29's routed database twice: r29b on
six threads, stopped with the session in its first antenna round, and r29c
of efae5d9 (the same eco.tcl) on four. Both made the same changes::

   [INFO FLW-0987] before the ECO: 237 slew and 94 capacitance violations
   [INFO FLW-0988] ECO, extracted parasitics: 119 drivers sized up, 19 nets left over a limit.
   [INFO FLW-0989] ECO: 19 sg13g2_buf_4 inserted on nets that no driver size brings within their limits.
   [INFO FLW-0980] ECO: 113 cells added (2 sg13g2_dlygate4sd3_1, 89 sg13g2_buf_2, 1 sg13g2_buf_8, 21 sg13g2_buf_4), 2263 removed, 199 resized, 0 moved, 725 pins reconnected; 683 nets to route again.
   [INFO FLW-0984] ECO route: 0 violations left.
   [INFO ANT-0002] Found 16 net violations.

The ECO route started from 12,154 violations, nearly all shorts and
spacing on Metal2 to Metal5 between the 683 nets routed again and the wires
around them, and reached 0 in 15 passes (1 h 30 min on six threads). The
683 nets then broke the antenna rule on 16 nets. r29c's first ECO antenna
round put in 30 diodes and routed again from 1,080 violations to 0, after
which no net broke the rule::

   [INFO FLW-0993] ECO antenna round 1: 0 router violations left.
   [INFO FLW-0981] after the ECO: slow setup worst -0.175 ns, 6 endpoints failing, total -0.441 ns, u_tlp_builder.head_slot$_DFFE_PN0P_/Q to u_tlp_builder.xa_din_q[49]$_DFFE_PN0P_/D
   [INFO FLW-0981] after the ECO: fast hold worst 0.020 ns, 0 endpoints failing, total 0.000 ns, u_tlp_builder.xa_din_q[31]$_DFFE_PN0P_/Q to u_xing_lo.u_macro/A_DIN[31]
   [INFO FLW-0987] after the ECO: 21 slew and 7 capacitance violations

Sign-off after the ECO (r29c)
-----------------------------

r29c went on through ``make finish gds`` and sign-off's layout groups
(``signoff run --only slack,clocks,electrical,antenna,routing,lvs,drc -j 6
--out build/signoff-r29c``), with the own strict antenna check beside it.

.. list-table::
   :header-rows: 1

   * - Group
     - r29c, after the ECO
     - r29, before the ECO
   * - slack
     - setup -0.17481 ns at slow in func and mbist, 6 endpoints, 0.441 ns in
       all; hold met
     - -1.4617 ns, 87 endpoints
   * - electrical
     - 21 slew and 7 capacitance pins at slow, none at typ and fast;
       port_buffers fails on mbist_start
     - 237 and 93 at slow, 5 and 73 at typ, 1 and 37 at fast
   * - clocks
     - 202.79 ps at typ on 2 register clock pins
     - every item passes
   * - antenna
     - no net breaks a rule
     - 2 nets
   * - routing, lvs
     - every item passes
     - every item passes
   * - own strict antenna check
     - ANTENNA_STRICT PASS, no marker (32 min)
     - 32 markers

The flow's figure after the ECO equals sign-off's (-0.175 against
-0.17481 ns). The worst path runs from u_tlp_builder.head_slot through five
sg13g2_buf_1 placement buffers of r29's placement and an sg13g2_nand2_1 that
drives 222 fF (1.78 ns); d446217 keeps sg13g2_buf_1 out of the placement
from the next full run on.

Most of the slew misses and both clock pins come from the ECO's
legalization. It sized five u_frame_parser.st_data flops up to
sg13g2_sdfrbpq_2 for setup, found no free site beside them and took them
104 to 353 um away (st_data[37] from (512.2, 1519.6) to (405.1, 1273.9)).
The nets of their D pins, 6 fF before the ECO, came to 200 fF, and their
sg13g2_o21ai_1 drivers to 3.37 ns of slew against 2.51, while the clock
leaf of st_data[38] came to 202.79 ps at typ. a4a34aa puts such a cell back
to its old size and place (on r29's routed database the ECO then restores
these five). The capacitance misses are fanout buffers that the ECO's design
repair put on the MBIST control nets along a bank column (fanout35798, an
sg13g2_buf_2, drives 1,010 um of net and 647 fF against 600): the repair
sizes them on placement estimates at the extraction's median, and these
nets route at about 0.56 fF per um of their bounding box. mbist_start went
straight from its pin into u_core_mbist.start_q since the first placement,
because buffer_ports leaves out inputs that the placement's SDC holds
constant, so sign-off's port buffer item failed; b0d9c68 buffers every
switching input after global placement.

Not run
-------

The drc group on r29c's GDS had not ended when this record was written.
Neither a4a34aa's ECO nor b0d9c68's port buffers have been through a full
run. The views were not built from r29 or r29c.
