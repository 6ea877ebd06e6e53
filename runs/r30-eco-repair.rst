r30: the ECO's design repair on r25's routed database
=====================================================

Teide-SGW's timing ECO (``make eco``, flow/eco.tcl) repairs the routed and
filled database on sign-off's own parasitic corners and routes what it
changed. Sign-off wants every net within Liberty's and the SDC's slew,
capacitance and fanout at slow, typ and fast. r25's ECO took setup at slow
from -2.217 ns on 284 endpoints to -0.481 ns on 20, but left 41 slew, 34
capacitance and 1 fanout pins over their limits at slow. We read what it
left on its 5_route.odb and after-ECO SPEFs, loaded at slow, typ and fast
as the ECO and ``make timing-report`` load them, with
``report_check_types -max_slew -max_capacitance -max_fanout -violators``,
and changed the repair.

What r25's ECO left
-------------------

Every miss at typ and fast is also a miss at slow, which binds. The 41 slew
and 34 capacitance pins at slow fall into five groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins at slow
     - Example
   * - Placement buffers (sg13g2_buf_1, 0.30 pF limit)
     - 29 capacitance, 3 slew
     - place32138, four loads over 576 um of bounding box, 0.39 pF before
       and after the ECO
   * - Buffers that the ECO itself added, all sg13g2_buf_1
     - 3 capacitance, 5 slew
     - wire36169, 0.37 pF, 3.22 ns at A_BIST_ADDR[7] of banks 4 and 5
       (limit 0.60 ns)
   * - Other SRAM inputs (0.60 ns at slow, 0.48 at typ, 0.38 at fast)
     - 27 slew
     - A_BIST_ADDR[0] of bank 4 at 1.00 ns, behind an sg13g2_buf_4 550 um
       away that drives 0.36 pF
   * - Gates, flops
     - 6 slew, 2 capacitance
     - _214436_ (sg13g2_nand4_1) at 3.89 ns and _191143_ (sg13g2_a221oi_1)
       at 3.85 ns, limit 2.51 ns
   * - Clock tree
     - 1 fanout
     - clkbuf_leaf_21_core_clk, nine loads (limit 8)

Locking was not the cause: the ECO's legalization placed all 287 new and
resized cells within 102 um, and the design repair resized LOCKED cells
freely. Its log gives the cause::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0036] Found 40 capacitance violations.
   [INFO RSZ-0039] Resized 29 instances.

repair_design finds a miss on the SPEF, but decides how to mend it on its
own Steiner estimate of the net, at the platform's 0.173 fF/um. The
extracted wires of r25's routed database carry 0.24 fF per um of bounding
box at slow (median over the 18,898 signal nets over 50 um, in every band of
length), 0.30 to 0.38 fF/um at the 90th percentile, and up to 0.63 fF/um on
nets that run round an SRAM. For place32138 the estimate comes to about
0.11 pF (576 um at 0.173 fF/um and four pins), against 0.39 pF extracted,
which we take to be why the repair left it and most of the 40 nets alone.
The nand4_1 and the a221oi_1 have no stronger size, and the estimate saw no
need for a buffer on their nets either.

With read_spef alone the estimator has no source (EST-0027), so a net that
the repair adds or splits is timed on its pin loads. A buffer then looks
strong enough at any size, and every buffer that r25's ECO added was an
sg13g2_buf_1. After routing they drove 0.32 to 0.37 pF, as r22's fanout
buffers drove 137 and 192 fF.

Some SRAM inputs cannot be mended by sizing. We swapped their drivers in
a session on r25's after-ECO database, with the SPEFs in place::

   place31931  sg13g2_buf_4   bank 4 A_BIST_ADDR[0]  1.005 ns
               sg13g2_buf_8                          0.741 ns
               sg13g2_buf_16                         0.641 ns  (limit 0.595)
   place31917  sg13g2_buf_16  u_xing_hi A_BIST_ADDR[2]  0.576 ns

The wire, not the driver, is slow there, so those pins need a buffer beside
them. The fanout miss is on a clock leaf, which neither the design repair
nor this change touches.

The hold repair used the flow's HOLD_SLACK_MARGIN of 0.08 ns, which covers
the gap between estimates and extraction at earlier steps. The ECO times on
sign-off's parasitics, and its 91 delay cells went on endpoints that met
hold by 0.027 ns or more.

The change
----------

flow/eco.tcl now repairs in this order, on the extraction wherever it can:

1. Each net over a limit at slow or fast gets its driver sized up, on the
   SPEFs, to the weakest cell of its family that brings the net within 90%
   of its limits (flow/eco_nets.tcl, FLW-0988). The 10% covers the routing
   again of a resized cell's nets: place32120's load rose from 0.35 to
   0.38 pF in r25's ECO. Cells of DONT_USE_CELLS are never picked, and the
   ECO now sets them as the global route step does.
2. Setup is repaired by sizing alone, still on the SPEFs. Pin swaps are
   left out, because a swapped pin no longer matches the SPEF read in the
   next step (r25's ECO swapped pins on 56 cells).
3. Placement estimates are made with the extraction's median wire
   capacitance per corner (0.240 fF/um at slow, 0.190 at fast), and the
   SPEFs are read again over them. Sizing changes no net's pins, so every
   net still times exactly as extracted. The estimates serve the nets that
   the repair adds or splits from here on.
4. Nets that no size brought within their limits get an sg13g2_buf_4, beside
   the driver when the driver is over, beside the pins over otherwise
   (FLW-0989). sg13g2_buf_1 is set dont-use, and repair_design runs.
5. Setup by sizing once more: the design repair's fanout buffers pay no heed
   to timing.
6. Hold, with TEIDE_ECO_HOLD_MARGIN (0.02 ns, new in flow/config.mk): r25's
   ECO repaired hold to 0.080 ns and read 0.075 ns after its route.
7. Drivers over a limit on the estimates are sized again. No repair command
   may follow, since replace_cell outside a repair leaves its nets'
   estimates pending and the next repair stops on EST-0104.

The summary lines now also list the failing endpoints by start point
(FLW-0992). The pass reads report_check_types as text and stops on a line
it cannot read. Fed a fanout report, whose lines have no slack column, it
stopped as it should, in a session on r25's after-ECO database::

   limit_report: cannot read 'clkbuf_leaf_21_core_clk/X                 8      9        (VIOLATED)'


Runs
----

All on a copy of r25's routed database with the Metal4 obstructions over
the SRAMs added (14, by the loop of flow/global_route.tcl), ``make eco
ROUTE_CORES=4 NUM_CORES=4``, with ``ECO_SKIP_ROUTE=1`` for the trials.

- First trial, setup repaired after the buffers on estimates, with pin
  swaps: -0.364 ns at slow on 38 endpoints, 479 cells resized (576 s) and
  1,150 nets to route again. Each resize turned its nets from extraction to
  estimate, so we moved setup ahead of the estimates.
- Second trial: sizing before ``global_route -start_incremental`` crashed in
  the router's database callback (signal 11 in GlobalRouter::addDirtyNet).
  The incremental route now starts before any change.
- Third trial, steps 1 to 4, 6 and 7: no pin over a limit on the
  estimates, no hold cell, but -0.286 ns on 4 endpoints, all from pw_ready,
  where the database before the ECO had -0.133 ns on 2. In a
  session that replayed the steps, the paths stood at +0.148 ns after step 2
  and fell to -0.286 ns with repair_design's fanout36202, an sg13g2_buf_2
  with eight loads on the path. Setup once more (step 5) took 4 resizes and
  brought them to +0.160 ns, with no endpoint failing at slow.
- The whole ECO, with step 5: figures below.

Results
-------

Slack in ns, at slow and fast as the ECO times them (func mode, sign-off's
parasitic corners), pins over a limit from ``report_check_types`` with the
three corners loaded. Before: r25's routed database. r25's ECO: its own log
and 5_route.odb with its after-ECO SPEFs. This ECO: the whole run above,
after its route and a new extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - r25's ECO
     - This ECO
   * - setup at slow (worst, endpoints failing)
     - -2.217, 284
     - -0.481, 20 (pw_ready)
     - -0.005, 1 (u_reset_control.request)
   * - hold at fast
     - +0.027
     - +0.075
     - +0.026
   * - slew pins over, slow / typ / fast
     - 135 / 17 / 13
     - 41 / 16 / 13
     - 8 / 4 / 4
   * - capacitance pins over, slow / typ / fast
     - 49 / 26 / 14
     - 34 / 18 / 4
     - 1 / 1 / 1
   * - fanout pins over (every corner)
     - 22
     - 1
     - 1
   * - cells added
     -
     - 91 sg13g2_dlygate4sd3_1, 43 sg13g2_buf_1
     - 31 sg13g2_buf_2, 7 sg13g2_buf_4, 1 sg13g2_buf_8
   * - cells resized, nets routed again
     -
     - 153, 722
     - 252, 651
   * - router violations after the ECO's route
     -
     - 4
     - 5
   * - ECO detailed route, 4 threads
     -
     - 101 min
     - 113 min

What the whole ECO left
-----------------------

The ECO's own lines after its route and a new extraction::

   [INFO FLW-0980] ECO: 39 cells added (31 sg13g2_buf_2, 1 sg13g2_buf_8, 7 sg13g2_buf_4), 2181 removed, 252 resized, 0 moved, 228 pins reconnected; 651 nets to route again.
   [INFO FLW-0984] ECO route: 5 violations left.
   [INFO FLW-0981] after the ECO: slow setup worst -0.005 ns, 1 endpoints failing, total -0.005 ns, u_reset_control.request$_DFF_P_/Q to _215003_/D
   [INFO FLW-0981] after the ECO: fast hold worst 0.026 ns, 0 endpoints failing, total 0.000 ns, u_release_scoreboard.stream[3].credit_q[0]$_DFF_PN0_/Q to u_credit_crossing.cred_count_q[1]$_DFFE_PN0P_/SCD
   [INFO FLW-0987] after the ECO: 10 slew and 1 capacitance violations

u_reset_control.request had 5 failing endpoints before the ECO. No hold
cell was needed. Of the pins still over a limit, most sit on nets that the
ECO routed again:

- A_BIST_ADDR[1] of banks 4 and 5 at 0.87 ns (limit 0.60). Its driver,
  place31918, was sized to sg13g2_buf_8 within 90% of the limit on the
  extraction, but the net's new route carries 0.333 pF. The driver stands
  560 um north of the pins, with banks 5 and 6 between, and the new Metal4
  obstructions leave the route no way across them on Metal4.
- A_BIST_ADDR[7] of banks 4 and 5 at 0.41 ns at fast (limit 0.38), within
  the limit at slow, behind place31867 sized to sg13g2_buf_16 (0.356 pF).
- u_ring_sram A_BIST_ADDR[2] at 0.67 ns: the new buffer stands at the
  centre of its three SRAM pins, 225 um from the ring SRAM's.
- _198920_ (sg13g2_o21ai_1, no stronger size) at 2.62 ns into 0.176 pF. It
  read just within its limit before the ECO, so the pass left it.
- A_REN of bank 4 and A_DIN[63] of bank 2 at 0.60 and 0.61 ns.
- u_xing_hi B_DOUT[13], an SRAM output, at 0.148 pF (limit 0.06), which the
  pass skips.
- clkbuf_leaf_21_core_clk with nine loads, as before.

The router left five violations (5_4_eco_drc.rpt), two places:

- net29330 against net29298 on Metal5 at (787.96, 1283.42) um, the east end
  of the state SRAM, where r25's sign-off found net29330's short too.
- clknet_leaf_558_core_clk_regs on Metal4 at (2307.26, 1275.82 to
  1277.74) um, inside the ring SRAM's outline: two shorts with its VSS pin
  and two with the new obstruction. The wire moved 10 um east of r25's
  (2297.3) but stays on the SRAM's edge.

check_antennas counted 45 nets and 53 pins over the antenna rule after the
ECO's route (r25's ECO: 37 and 43).

Not run
-------

Sign-off was not run on the new layout, and neither was ``make
timing-report``: the figures above are the ECO's own (func mode, slow and
fast, sign-off's parasitic corners) and our check of the written 5_route.odb
with its after-ECO SPEFs at slow, typ and fast. shift and mbist modes were
not timed after the ECO. The whole ECO ran once, with step 5. A first whole
run without it was stopped in its detailed route when the replayed session
showed the fanout buffer on the pw_ready paths. The flow after the ECO
(finish, GDS, fill) and check_decap_spares were not run. The ECO took out
2,181 decap cells (r25's: 2,469). The comments of flow/eco.tcl were
shortened after the whole run. Its commands are the ones that ran.

Weaknesses we know of:

- The sizing picks cells by name within a family, so it can take
  sg13g2_nand2b_1 to _2 or sg13g2_einvn_4 to _8, whose footprints differ,
  where repair_design keeps to one footprint. Whether it did so here was
  not counted.
- A driver sized up loads its own driver more, and that net is checked
  again only by the last sizing, on estimates.
- Nets driven by a port or an SRAM are skipped, since the pass sizes
  drivers and has no rule yet for a buffer at a macro's output (u_xing_hi's
  B_DOUT[13] above).
- A buffer for loads spread over several SRAMs stands at their centre,
  too far from some of them (u_ring_sram A_BIST_ADDR[2] above).
- A net whose driver is sized is routed again, and under the new Metal4
  obstructions its route may go a longer way than the one it was sized on.
  The 10% margin did not cover that for bank 4 and 5 A_BIST_ADDR[1].
- The clock leaf over its fanout limit is for the tree step.
