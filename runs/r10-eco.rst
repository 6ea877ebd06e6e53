r10-eco: timing ECO on the routed r10 database
==============================================

Sign-off of r10 found hold misses at the fast corner on the routed layout
(ing_tdata[14] to u_ingress_port.ip_data[14], -0.307 ns, 206 endpoints) and
setup misses at the slow corner, although the tree step had repaired hold
with a margin of 0.08 ns on placement parasitics. The clock tree sees routing
detours that the estimate did not. ``make eco`` (flow/eco.tcl), run by hand
after ``make route``, repairs timing on the routed and filled database with
extracted parasitics, routes again only what it changed, and writes
5_route.odb and 5_route.sdc for ``make finish``. It is not yet part of
``make layout``, since it has not run on a layout of the current floorplan.

This record is of the test of that step on the r10 database. The run it was
written for, r14 on 4a30ce7, had not finished its own detailed routing when
this was written (see the end).

The step
--------

The script loads 5_3_fillcell.odb, reads constraints/func.sdc again with
propagated clocks, as after the tree, and reads parasitics that OpenRCX
extracts with the platform's rules. It reports the worst slack and the
failing endpoints at both corners, takes out decap and fill, repairs setup
and then hold with the flow's margins (0 ns setup, 0.08 ns hold), legalizes,
routes the changed nets globally and in detail with the flow's router
settings, puts decap and fill back, writes the database and reports both
corners again on a fresh extraction.

Four things in it are not what one would first write:

- extract_parasitics rewrites the wires it reads. On the r10 database it cut
  the wire entries from 7,713,264 to 3,491,689 in memory. Each extraction
  therefore runs in an openroad session of its own on the written database
  (flow/extract_spef.tcl), and the ECO session only reads the SPEF.
- Setup is repaired by sizing and pin swaps only. With the default moves,
  and again with ``-skip_buffering -skip_gate_cloning``, repair_timing stopped
  with RSZ-0074 (``Failed to build tree from global routes ... found route to
  1 pins, expected 4``), since the global routes loaded with a routed
  database need not reach every pin. Hold repair, which only inserts delay
  cells, ran clean.
- Every placed cell is LOCKED through the repair. Without that, the
  legalization inside hold repair moved 1,202 existing cells, whose nets would
  all have had to be routed again. Resized cells are set free for the final
  detailed_placement, since a larger cell can overlap its neighbours
  (DPL-0033 with 326 overlaps when they were not).
- The wires of every net on an added, resized or moved cell, and of both nets
  of a reconnected pin, are destroyed before detailed_route. A route that
  stops with DRT-1231 (a pin without access point) has the wires of that
  pin's net destroyed as well and is run again, up to three times.

The test
--------

The input was 5_3_fillcell.odb of 976b638, the r10 flow, whose detailed
routing had been cut short with 5,807 violations. A detailed route over it
tries to repair all of them, so the whole step was run with
``DETAILED_ROUTE_END_ITERATION=0`` (the router's first iteration only), and
the timing part five more times before that with ``ECO_SKIP_ROUTE=1``, all
with 2 threads::

   make eco NUM_CORES=2 DETAILED_ROUTE_END_ITERATION=0

From the step's log::

   [INFO FLW-0981] before the ECO: slow setup worst -7.158 ns, 2422 endpoints failing, total -1162.261 ns, u_buffer_manager.verdict_head$_DFFE_PN0P_/Q to u_buffer_manager.link_addr[4]$_DFFE_PN0P_/D
   [INFO FLW-0981] before the ECO: fast hold worst -0.345 ns, 218 endpoints failing, total -28.940 ns, u_tlp_builder.ring_addr_q[4]$_DFFE_PN0P_/Q to u_ring_sram.u_macro/A_ADDR[4]
   [INFO RSZ-0051] Resized 682 instances: 682 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 191 instances.
   [INFO FLW-0980] ECO: 566 cells added (566 sg13g2_dlygate4sd3_1), 0 removed, 571 resized, 0 moved, 966 pins reconnected; 2517 nets to route again.
   [INFO DPL-0001] Placed 149349 filler instances.
   [INFO DRT-0199]   Number of violations = 25456.
   [INFO ANT-0002] Found 401 net violations.
   [INFO FLW-0981] after the ECO: fast hold worst -0.290 ns, 11 endpoints failing, total -2.169 ns, u_config_unit.g_entry[4].entry_value_q[23]$_DFF_P_/Q to u_config_unit.cu_word[23]$_DFF_PN0_/D

.. list-table::
   :header-rows: 1

   * - Extracted, 5% OCV
     - Before the ECO
     - After the ECO
   * - slow setup, worst (ns)
     - -7.158
     - -4.951
   * - slow setup, failing endpoints (sum of their slack, ns)
     - 2,422 (-1,162.26)
     - 1,002 (-188.34)
   * - slow hold, worst (ns)
     - -0.223 (ing_tdata[14] to ip_data[14])
     - -0.131
   * - slow hold, failing endpoints
     - 56
     - 3
   * - fast setup, worst (ns)
     - 2.361
     - 2.268
   * - fast hold, worst (ns)
     - -0.345 (ring_addr_q[4] to the ring SRAM's A_ADDR[4])
     - -0.290 (g_entry[4].entry_value_q[23] to cu_word[23])
   * - fast hold, failing endpoints (sum of their slack, ns)
     - 218 (-28.94)
     - 11 (-2.17)

The ECO put in 566 delay cells (sg13g2_dlygate4sd3_1), resized 571 cells and
routed 2,517 nets again. It took 49 minutes: 6 up to the router, 9 in pin
access and 32 in the router's first iteration, which visits the whole block
however few nets were destroyed. The 25,456 violations after that iteration
are mostly r10's own congestion, taken up again, and say nothing about the
ECO. The check found 401 antenna nets, against 407 after r10's routing.

Our extraction uses the rules at nominal, where sign-off takes minimum RC at
the fast corner and maximum at the slow one, so the figures differ from
sign-off's (-0.345 against -0.307 ns at fast, -7.158 against -8.751 ns at
slow) and were not compared with it path by path.

The hold misses that are left are on the configuration words. At
u_config_unit.cu_word[23] the capture clock comes through
clkbuf_leaf_140_core_clk_regs, which takes 0.538 ns at the fast corner where
the other stages of that branch take about 0.055 ns, and the path has only
0.222 ns of setup slack at the slow corner. Hold repair cannot add the
0.37 ns it needs there without breaking setup (RSZ-0064), so that leaf of the
tree needs a fix of its own.

What failed or went unchecked
-----------------------------

- The step has not run on r14's database. r14's router ended its eleventh
  iteration with 851 violations at about 03:28 UTC and went on to its antenna
  round, so 5_3_fillcell.odb did not exist when this was written. The router's violation count after
  the ECO on a clean database, the full router iterations and the DRT-1231
  retry are therefore untested. To run it there, copy r14's 5_3_fillcell.odb
  and 5_1_grt.sdc into the build folder and run ``make eco NUM_CORES=4``.
- Sign-off was not run on the result, and ``make finish`` was not run after
  the step.
- The step repairs no antennas. It reports them (5_4_eco_antennas.log) and
  the count is to be read against the flow's drt_antennas.log.
- The development runs before the last one ended in errors that led to the
  fixes above: a crash in a report (a timing path read after the next
  find_timing_paths had freed it), RSZ-0074 twice, DPL-0033 once. A first
  run of the whole step gave the same figures as the one above but ended in
  a Tcl error after its last report, since the script was edited while it
  ran. The run above is of the committed script.
