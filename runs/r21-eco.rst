r21-eco: the timing ECO and antenna repair at global route, tried on copies of r21's databases
===============================================================================================

Both trials ran beside r21's own finish and sign-off, on copies, and changed
nothing of r21.

Antenna repair at global route
------------------------------

r21's antenna round (one round of detailed routing after 689 diodes) took
the router's 161 violations to 579. The alternative, repair_antennas after
the global route so that the diodes are in place before detailed routing,
was tried on r21's 5_1_grt.odb (4 threads, a scratch script: global_route
with GLOBAL_ROUTE_ARGS, check_antennas, ``repair_antennas -iterations 5
-ratio_margin 30``)::

   TRIAL global route 252 s
   [INFO ANT-0002] Found 350 net violations.
   [INFO GRT-0012] Found 350 antenna violations.
   [INFO GRT-0012] Found 137 antenna violations.
   [INFO GRT-0015] Inserted 245 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first iteration took the global route's antenna nets from 350 to 137
with 245 diodes; the incremental route of the second stopped with
GRT-0232, since the global route keeps its 31 overflow and repair_antennas
routes without -allow_congestion (as r10's did, GRT-0116). It is not in the
flow.

Timing ECO (make eco of 4785a11 and the decap clearing of the next commit)
--------------------------------------------------------------------------

On a copy of r21's 5_3_fillcell.odb and 5_1_grt.sdc, ``make eco`` (10
threads, at low priority). Extracted with OpenRCX, before the ECO::

   [INFO FLW-0981] before the ECO: slow setup worst -1.498 ns, 15 endpoints failing, total -4.159 ns, u_xing_lo.a_cmp_bit_q$_DFF_PN0_/Q to u_xing_lo.a_fail_q$_DFFE_PN0P_/D
   [INFO FLW-0981] before the ECO: slow hold worst 0.038 ns, 0 endpoints failing
   [INFO FLW-0981] before the ECO: fast setup worst 2.895 ns, 0 endpoints failing
   [INFO FLW-0981] before the ECO: fast hold worst -0.010 ns, 1 endpoints failing, u_buffer_manager.link_din[28]$_DFFE_PN0P_/Q to u_release_scoreboard.stream[9].credit_q[7]$_DFF_PN0_/SCD

The setup repair by sizing and pin swaps took the slow corner to -0.376 ns
on one endpoint (u_xing_lo.a_fail_q, the MBIST compare of the low crossing
SRAM) with 19 cells sized up and 8 pin swaps; the hold repair reached
+0.080 ns with 66 delay cells. The first try then stopped in legalization::

   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [ERROR DPL-0036] Detailed placement failed.

Decap holds two free sites in three and the diodes much of the rest, and
every unchanged cell is LOCKED. With the decap beside each added or resized
cell taken out first (flow/eco.tcl, TEIDE_ECO_DECAP_CLEAR = 10 um)::

   [INFO FLW-0986] ECO: 997 decap cells taken out beside 143 added or resized cells.
   [INFO FLW-0980] ECO: 125 cells added (125 sg13g2_dlygate4sd3_1), 997 removed, 18 resized, 0 moved, 144 pins reconnected; 318 nets to route again.

Legalization passed. The ECO's detailed route, which also takes up the
violations that the routing left, counted 1,266, 602, 587, 437, 422 and
then 411 in each further iteration: the crowded mouth of the west upper
bank channel does not clear by more iterations.
