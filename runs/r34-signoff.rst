r34: electrical pass on r33's ECO, finish, GDS, sign-off and release
====================================================================

r34 is r33's build (``make signoff`` of 0603bba, ECO from 202b91c,
runs/r33-signoff.rst) carried on from the ECO with the electrical pass of
fc58ec5 and ef42c45. It is not one uninterrupted ``make signoff``: the
build folder of r33 was copied, r33's ECO result (``5_route.odb`` and
``5_route.sdc``, written by flow/eco.tcl of 202b91c, whose code is the same
in ef42c45 but for the name it writes) was taken as ``5_4_eco.odb`` and
``5_4_eco.sdc``, and then these ran by hand in a clone of ef42c45, in make
signoff's order:

- ``make eco-electrical TEIDE_SIGNOFF_BUILD=1`` (10 threads, 30 minutes),
- ``make finish gds TEIDE_SIGNOFF_BUILD=1`` (23 minutes),
- ``make -k -j2 signoff-run signoff-scripts`` (2 h 3 min; the rtl proof was
  the last group, 7,071 s against r33's 6,167 s, with r35's route beside it
  at nice 19),
- ``make release`` in the same clone, brought to 042a7d3 (signoff/pending
  emptied; no other file differs from ef42c45), alone beside r35's layout.

Every stage before the ECO is r33's clean run of 0603bba, whose flow inputs
are the same in ef42c45. r35, ``make layout TEIDE_SIGNOFF_BUILD=1`` of
ef42c45 from a clean clone, ran beside it: its figures up to the route
equal r33's (detailed placement +0.112 / +1.059 ns, +0.206 / +0.587 ns after
repair at global route, 3,332 antenna diodes).

Electrical pass
---------------

flow/eco_electrical.tcl times the ECO's own extraction (5_4_eco_after, the
flow's corners, equal to sign-off's), sizes each driver of a pin over a
slew or capacitance limit to 90% of its limits, puts a buffer over the pins
where no size serves or where the legalizer takes the sized cell past
TEIDE_ECO_MOVE_LIMIT (30 um), one buffer per SRAM beside its pins, repairs
hold under the ECO's margin (0.02 ns), routes what changed, runs the antenna
rounds, extracts again and times the result; up to two passes. From its log
(5_5_eco_electrical.log)::

   [INFO FLW-0972] before the electrical pass: 2 slew and 3 capacitance violations
   [INFO FLW-0973] before the electrical pass: slow slew u_xing_hi.u_macro/A_MEN 0.6002 against 0.5952
   [INFO FLW-0973] before the electrical pass: slow slew u_xing_lo.u_macro/A_MEN 0.6002 against 0.5952
   [INFO FLW-0973] before the electrical pass: slow capacitance place31190/X 0.6200 against 0.6000
   [INFO FLW-0973] before the electrical pass: slow capacitance fanout37504/X 0.6127 against 0.6000
   [INFO FLW-0973] before the electrical pass: slow capacitance place31286/X 0.6061 against 0.6000
   [INFO FLW-0973] before the electrical pass: slow capacitance place31186/X 0.6007 against 0.6000
   [INFO FLW-0988] electrical pass 1, extracted parasitics: 5 drivers sized up, 0 nets left over a limit.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO FLW-0977] electrical pass 1: _150304_ back to sg13g2_nor2b_1, the legalizer had moved it 37.8 um.
   [INFO FLW-0974] electrical1r_buffer_137565 (sg13g2_buf_4) on _072070_ for 1 pins of u_xing_hi.u_macro at (2346.6, 1557.5)
   [INFO FLW-0974] electrical1r_buffer_237566 (sg13g2_buf_4) on _072070_ for 1 pins of u_xing_lo.u_macro at (2346.6, 1486.3)
   [INFO FLW-0978] electrical pass 1: electrical1r_buffer_137565 60.7 um from its place
   [INFO FLW-0978] electrical pass 1: electrical1r_buffer_237566 49.2 um from its place
   [INFO FLW-0980] ECO: 8 cells added (2 sg13g2_buf_4, 6 sg13g2_dlygate4sd3_1), 59 removed, 4 resized, 0 moved, 8 pins reconnected; 23 nets to route again.
   [INFO FLW-0984] electrical pass 1 route: 0 violations left.
   [INFO FLW-0971] after electrical pass 1: slow setup worst 0.266 ns, u_frame_parser.st_stream[1]$_DFFE_PN0P_/Q to u_release_scoreboard.stream[25].u_pages_gate.u_icg/GATE
   [INFO FLW-0971] after electrical pass 1: fast hold worst 0.028 ns, u_packet_buffer.bank[4].slot0_addr[2]$_DFF_PN0_/Q to u_packet_buffer.bank[4].head$_DFFE_PN0P_/SCD
   [INFO FLW-0972] after electrical pass 1: 0 slew and 0 capacitance violations
   [INFO FLW-0975] electrical pass 2: no pin over a limit and no hold miss, nothing to change.

The slew at A_MEN was not the nor2b_1's load (19 fF on the net) but its
input: place32983 (sg13g2_buf_2) drives 370 fF with a 1.17 ns slew into
_150304_/A (report_checks on r33's 5_route.odb). Sizing the nor2b_1 again
found room only 37.8 um away, as in r33's ECO, so the pass put it back and
set one sg13g2_buf_4 beside each SRAM's A_MEN pin; the legalizer found room
for them 49 to 61 um from the pins (the channel between the crossing SRAMs
is full), which the extraction after the route shows to be within the
limits. The four sg13g2_buf_2 outputs went to sg13g2_buf_4 in place. The
antenna check after the route found no net and no pin over the rule.

insert_buffer with one load pin ignores the net name (RSZ-0069) and appends
a number to the buffer name given (electrical1r_buffer_1 became
electrical1r_buffer_137565); ef42c45 finds the buffer as the new driver of
the load pin, after the first try of this run stopped on the name
(fc58ec5). That try changed nothing on disk; the pass ran again from
5_4_eco.odb.

Finish and GDS: fill_active PASS (Activ 36.21%, lowest window 32.04%;
GatPoly 21.71%; Metal1 36.10%; Metal2 36.61%, lowest window 27.08%; Metal3
38.40%, 30.60%; Metal4 37.93%; Metal5 38.23%; TopMetal1 40.45%).

Sign-off
--------

``signoff run signoff/teide_sgw.toml --record -j 12`` (signoff 1.6d). The
verdict line::

   SIGNOFF FAIL teide_sgw (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The electrical group failed on one item alone, its pending row, which the
run's checkout still held::

   FAIL  electrical   28 of 29 items passed, 453 s
           fail pending/*: nothing fails under the pending row teide_sgw:electrical: remove the row

Every other electrical item passes in every mode and corner. 042a7d3
empties signoff/pending.

.. list-table::
   :header-rows: 1

   * - Group
     - r34
     - r33
   * - lock, design, size, structure, placement, bench, equiv, crossings,
       grid, coverage, parasitics, corners, gatesim, constrained,
       exceptions, sdc, power, macros, mutants
     - pass
     - pass
   * - slack
     - 57 of 57. Setup +0.26624 ns at slow (func and mbist), +3.1774 ns in
       shift; hold +0.02798 ns at fast (func, mbist; +0.027987 in shift),
       +0.10008 ns at slow, +0.064 ns at typ
     - 57 of 58 (stale pending row), setup +0.266212, hold +0.002313
   * - electrical
     - 28 of 29: every slew, capacitance and fanout item passes in every
       mode and corner, port_buffers passes; the failure is the stale
       pending row. Worst slew u_ring_sram.u_macro/A_DIN[20] 0.5937 ns
       against 0.5952 at slow; worst capacitance
       u_frame_parser.st_data[21]$_DFFE_PN0P_/Q 297.6 fF against 300;
       fanout 8 of 8 on fanout37523/X
     - open, 22 of 28: 2 slew and 3 capacitance pins at slow
   * - clocks
     - 24 of 24: clock slew 98.06 ps at typ (150), port skew 0.197 ns core,
       0.178 ns pcie at slow (0.5)
     - 24 of 24
   * - antenna, routing, lvs
     - 1 of 1, 6 of 6, 13 of 13
     - the same
   * - ir
     - 2 of 2: 1.2664% on VDD (15.2 mV), 1.1643% on VSS (14 mV), against
       1.6%
     - 1.27% and 1.16%
   * - drc
     - 3 of 3 (the kit's deck, no marker; 5,685 s)
     - 3 of 3
   * - rtl
     - 6 of 6 (7,071 s)
     - 6 of 6
   * - power
     - 127.5 mW (runs/signoff.csv: 127.548) on the workload, func, typ
     - 127.557 mW
   * - record
     - runs/signoff.csv written: setup +0.266241 ns, hold +0.02798 ns,
       127.548 mW, cell area 1.51961e6 um2, wire 5.4874e6 um
     - written

Own scripts in the same make all pass, each bad case rejected:
check_floorplan on the final layout; SCAN (chains of 1,410, 1,409 x 6 and
1,178 flops; the broken chain fails chain 3); RESET (RTL and netlist; the
patched RTL rejected); MBIST (20,391 core_clk cycles, 172.8 us, all 14
macros; the faulty macro sets fail bit 3 alone, the skipped macro is
rejected); DECAP_SPARES (58.6%, 492,443 of 840,689 free sites; 2,112 spares,
2.62% of 80,672 instances; farthest core point 138.37 um from a spare);
TM2.bR; the fill measurement's bad case; VIEWS (make views and check_views,
each damaged copy rejected); ANTENNA_STRICT (no marker in 31 rules).

Release
-------

``make release`` (``signoff run signoff/teide_sgw.toml --release -j 12
--out build/signoff-release``) started on r34's build in the clone at
042a7d3 and ran alone beside r35's layout. Its log, read 43 minutes in,
showed every group up to and including drc passing under the release bars
(electrical 29 of 29 with the pending file empty, drc 2,106 s); only the
rtl proof was left. The machine was shut down about 1 h 54 min after the
start, before the proof ended, so the run has no verdict line, and its log
and r34's build went with the machine. r34 therefore has no release
verdict.

Not run
-------

- One uninterrupted ``make signoff`` from a clean clone of the landed head.
  r35, that run of ef42c45, had reached finish and GDS with figures equal to
  r33's and r34's at every stage read when the machine was shut down; its
  build was lost. r36 (runs/r36-signoff.rst) is the next such run.
- A release verdict on r34 (above).
- No capture cycle of scan, no ATPG, no dynamic IR and no metal-only fix.
