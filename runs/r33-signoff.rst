r33: make signoff of 0603bba (ECO from 202b91c)
===============================================

r33 is ``make signoff`` from a clean clone of 0603bba, the first full run
with the wire estimates of flow/parasitics.tcl (runs/r31-estimates.rst). Its
ECO crashed twice at its first timing update (signal 11 in
``sta::ArrivalVisitor::enqueueRefPinInputDelays``, one thread), the crash
that the sign-off command's sdc.tcl warns of: the ECO loaded the routed
database with global route's SDC, whose port delays count from a register
clock pin, and reading the constraints again replaced them. 202b91c loads
the placement's SDC instead; the clone was brought forward to 202b91c, whose
other changes since 0603bba are records only, and the steps from the ECO on
ran again by hand in make signoff's order: ``make eco``, ``make finish gds``
(both with TEIDE_SIGNOFF_BUILD=1), then ``make -k -j2 signoff-run
signoff-scripts``, and ``make release`` beside it. Every stage before the ECO
is the clean run of 0603bba; its inputs are the same in 202b91c. Thread
counts are the pinned ones (eight, ten for the router and the ECO); the
steps up to the route ran at nice 19 beside r32 and the estimate trials.

r32, ``make signoff`` of c2d13ca (the flow of r31 with a4a34aa's return of
far-moved cells and b0d9c68's port buffers, and the platform's wire
estimates), ran beside it and was stopped in its ECO once r33's figures
before the ECO were read; its figures up to there are the comparison below.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - r33 (flow/parasitics.tcl)
     - r32 (platform estimates)
   * - placement repair, setup core (ns)
     - -0.361 before, +0.125 after
     - +0.098 after
   * - detailed placement, setup core / pcie (ns)
     - +0.112 / +1.059
     - +0.094 / +0.932
   * - after the tree and repair (ns)
     - +0.217 / +0.610
     - +0.186 / +0.840
   * - at global route, before its repair (ns)
     - -2.902 / -1.740 (u_state_sram.cmp_bit_q to fail_q; 48 buffers of
       design repair take it to -0.201)
     - -0.407 / -0.095
   * - after repair at global route (ns), hold buffers
     - +0.206 / +0.587, hold +0.080; 187 and 1
     - +0.201 / +0.724, hold +0.080; 160 and 9
   * - global route overflow
     - 0 at every route
     - 0 at every route
   * - antenna diodes at global route
     - 3,332 (313 nets over the LEF rules on the global route)
     - not read
   * - detailed routing, first round
     - 0 violations after 10 passes
     - 0 after 15 passes
   * - antenna rounds after routing
     - 68 diodes, then 4; router 0 after each, no antenna net
     - 2 rounds, router 0
   * - routing step (route, antenna rounds, fill)
     - 1 h 35 min
     - 2 h 43 min (beside r33's route)

Before and after the ECO (the flow's extraction, equal to sign-off's corners)::

   [INFO FLW-0981] before the ECO: slow setup worst 0.275 ns, 0 endpoints failing, total 0.000 ns, u_release_scoreboard.grant_stream[2]$_DFFE_PN0P_/Q to u_release_scoreboard.stream[3].credit_q[7]$_DFF_PN0_/D
   [INFO FLW-0981] before the ECO: slow hold worst 0.098 ns, 0 endpoints failing, total 0.000 ns, u_packet_buffer.bank[7].slot1_data[34]$_DFF_PN0_/Q to u_packet_buffer.bank[7].u_bank.u_macro/A_DIN[34]
   [INFO FLW-0981] before the ECO: fast hold worst 0.024 ns, 0 endpoints failing, total 0.000 ns, u_packet_buffer.bank[5].slot1_data[31]$_DFF_PN0_/Q to u_packet_buffer.bank[5].tail$_DFFE_PN0P_/SCD
   [INFO FLW-0987] before the ECO: 12 slew and 8 capacitance violations
   [INFO FLW-0980] ECO: 66 cells added (63 sg13g2_buf_2, 3 sg13g2_buf_4), 696 removed, 21 resized, 0 moved, 467 pins reconnected; 174 nets to route again.
   [INFO FLW-0984] ECO route: 0 violations left.
   [INFO FLW-0993] ECO antenna round 2: 0 router violations left.
   [INFO FLW-0981] after the ECO: slow setup worst 0.266 ns, 0 endpoints failing, total 0.000 ns, u_frame_parser.st_stream[1]$_DFFE_PN0P_/Q to u_release_scoreboard.stream[25].u_pages_gate.u_icg/GATE
   [INFO FLW-0981] after the ECO: slow hold worst 0.100 ns, 0 endpoints failing, total 0.000 ns, u_packet_buffer.bank[7].slot1_data[34]$_DFF_PN0_/Q to u_packet_buffer.bank[7].u_bank.u_macro/A_DIN[34]
   [INFO FLW-0981] after the ECO: fast hold worst 0.002 ns, 0 endpoints failing, total 0.000 ns, u_packet_buffer.bank[5].slot1_data[31]$_DFF_PN0_/Q to u_packet_buffer.bank[5].tail$_DFFE_PN0P_/SCD
   [INFO FLW-0987] after the ECO: 2 slew and 3 capacitance violations

r32 before its ECO, for comparison::

   [INFO FLW-0981] before the ECO: slow setup worst -1.130 ns, 128 endpoints failing, total -26.371 ns, u_core_mbist.func_block_q$_DFFE_PN0P_/Q to u_tlp_builder.xa_din_q[62]$_DFFE_PN0P_/D
   [INFO FLW-0981] before the ECO: fast hold worst -0.073 ns, 1 endpoints failing, total -0.073 ns, u_buffer_manager.wr_addr[0]$_DFFE_PN0P_/Q to u_packet_buffer.bank[7].u_bank.u_macro/A_ADDR[0]
   [INFO FLW-0987] before the ECO: 145 slew and 27 capacitance violations

The routed block met setup and hold at every corner before its ECO, so the
ECO only mended drivers over a limit (17 sized on the extraction, fanout
buffers from the design repair); it took 41 minutes. Left after it, read
with report_check_types on 5_route.odb and the ECO's extraction (func mode):
slew at A_MEN of both crossing SRAMs (0.60 ns against the macro's 0.595),
and capacitance at place31190/X (0.62 pF against 0.60), fanout37504/X and
place31286/X (0.61 pF). They are nets that the ECO routed or left within 90%
of a limit on its estimate; the ECO has no pass after its own route.

Sign-off
--------

``make -k -j2 signoff-run signoff-scripts`` on the filled GDS (signoff run
--record -j 12, 1 h 44 min; the rtl proof was the last group). ``make
release`` was started 15 minutes after it in the same clone; with both
sign-off runs, the DRC deck's klayout jobs and the views the machine reached
45 of 47 GB, and the release run was stopped after 15 groups to save the
sign-off run. Its groups had printed the same results as the sign-off run's,
electrical and slack failing under the release bars. The verdict line::

   SIGNOFF FAIL teide_sgw (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - r33
     - r31
   * - lock
     - 2 of 2 (the clone has the locked limits beside it)
     - N/A
   * - design, size, structure, placement, bench, equiv, crossings, grid,
       parasitics, corners, coverage, gatesim, constrained, exceptions, sdc,
       power, macros, mutants, goals
     - pass
     - pass
   * - clocks
     - 24 of 24
     - 24 of 24
   * - slack
     - 57 of 58: every timing item passes; the one failure is the pending
       row, under which nothing failed ("remove the row"). Setup +0.266212 ns
       at slow (func and mbist), +3.177 ns in shift; hold +0.002313 ns at fast,
       +0.0999 ns at slow
     - 55 of 57, setup -0.06494 ns
   * - electrical
     - open, 22 of 28: slew and capacitance at slow in func, shift and mbist
       (2 slew pins: A_MEN of both crossing SRAMs, 0.6002 ns against 0.5952;
       3 capacitance pins: place31190/X 620 fF, fanout37504/X 612.7 fF,
       place31286/X 606.1 fF against 600); port_buffers passes
     - 21 of 28: 7 slew, 3 capacitance, port_buffers on mbist_start
   * - antenna, routing, lvs
     - 1 of 1, 6 of 6, 13 of 13
     - the same
   * - ir
     - 2 of 2: 1.27% on VDD (15.2 mV), 1.16% on VSS (14.0 mV), against 1.6%
     - 1.2837% and 1.175%
   * - drc
     - 3 of 3 (the kit's deck, no marker; 5,231 s)
     - 3 of 3
   * - rtl
     - 6 of 6 (6,167 s)
     - 6 of 6, run on its own
   * - record
     - 15 figures written to runs/signoff.csv (setup +0.266212 ns, hold
       +0.002313 ns, 127.557 mW, 1,519,464 um2 of cells)
     - not written (run killed)

The flow's own figures after the ECO (+0.266 ns setup at slow, +0.002 ns hold
at fast) lie within 1 ps of sign-off's.

Own scripts in the same make: check_floorplan on the final layout (all
passed), SCAN (8 chains, 1,410, 1,409 x 6 and 1,178 flops, the broken
chain rejected), RESET, MBIST (20,391 cycles, all 14 macros written and read
at every address; the faulty and skipped macro cases rejected),
DECAP_SPARES (58.6%, 2,112 spares, 2.62%, reach 138.37 um; the damaged
database rejected), TM2.bR, the fill measurement (every target met, Metal2
36.60% with its lowest window at 27.08%), VIEWS (make views and
check_views, every damaged copy rejected) and ANTENNA_STRICT (no marker in
31 rules) pass. ``make`` ended with an error only for signoff-run, whose
verdict is FAIL.

Cause of what is left
---------------------

- slack: none; the stale pending row is removed.
- electrical: the ECO sizes drivers on its extraction before it routes, then
  routes, adds antenna diodes in two rounds and routes again, and ends. The
  slew at A_MEN comes from _150304_ (nor2b_1), which the ECO sized up and
  then put back, because its legalizer found room only 37.8 um away in the
  channel between the two crossing SRAMs (the limit is 30 um). The three
  capacitance pins are sg13g2_buf_2 outputs on nets of 1.2 to 2.1 mm that
  carry global-route antenna diodes; they were within the ECO's 90% target
  on its extraction and went over once routed again. The fix still to make
  is an electrical pass after the ECO's own route (sizing, or a buffer where
  the legalizer finds no room), timed on a new extraction.

Not run: ``make release`` to its end; a second full run with the ECO's
fix of 202b91c from the start (its earlier stages are the same in 0603bba).
