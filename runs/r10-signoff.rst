r10: make signoff from a clean clone, resumed at global routing
================================================================

r10 began as ``make signoff`` from a clean clone of e1cdd34, 8 threads, in a
build folder of its own. Its global routing twice stopped on the flow's own
step, and the run was resumed from its clock-tree database (4_cts.odb, kept)
after each fix, with the commits pulled into the same clone:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Where it stopped
   * - 1
     - e1cdd34
     - the flow's incremental route after its repair_design, still running
       after 40 minutes; stopped by hand
   * - 2
     - c028981 (``SKIP_INCREMENTAL_REPAIR``)
     - ``[ERROR GRT-0116] Global routing finished with congestion.`` in the
       incremental route after power recovery, which the flow runs without
       ``-allow_congestion``
   * - 3
     - eeb8971 (flow/global_route.tcl, the project's own step)
     - the incremental route inside repair_antennas (279 diodes, 1,046 nets
       rerouted), still running after 15 minutes; stopped by hand
   * - 4
     - 214e3ad, 42618ea (antennas left to detailed routing; detailed routing
       bounded to 20 iterations and two antenna rounds)
     - ran to the GDS (6_filled.gds) once detailed routing was bounded to four
       iterations (976b638)

Synthesis, floorplan, placement and the tree are those of e1cdd34 in every
attempt. The run is therefore not yet the clean end-to-end run that
``make signoff`` is meant to give.

Placement
---------

::

   [INFO FLW-0915] 150 spare groups of 17 cells, pitch 178.24 x 178.416 um.
   [INFO FLW-0973] 864 SRAM capture flops placed beside their pins.
   [INFO FLW-0961] 304 nets reach more than one channel of a column, 613 channel buffers.
   [INFO FLW-0952] after repair_timing: core_clk worst setup slack -0.871 ns
   [INFO FLW-0952] after the second repair_timing: core_clk worst setup slack -0.002 ns
   [INFO FLW-0952] after the second repair_timing: pcie_clk worst setup slack -0.148 ns
   [INFO FLW-0952] detailed placement: core_clk worst setup slack -0.102 ns, u_credit_crossing.cred_stream_q[2]$_DFFE_PN0P_/Q to u_release_scoreboard.stream[27].credit_q[5]$_DFF_PN0_/D
   [INFO FLW-0952] detailed placement: pcie_clk worst setup slack -0.282 ns, pw_ready to u_tlp_former.pw_frame_end_q$_DFFE_PN0P_/D
   tns max -10.60

The place checks passed in all three modes. Placed timing is within the
placement goal of -0.42 ns on core_clk and -0.40 ns on pcie_clk.

Clock tree
----------

::

   [INFO FLW-0957] Non-default rules taken off 626 clock nets.
   [INFO FLW-0952] after the tree: core_clk worst setup slack -1.178 ns, u_frame_parser.st_valid$_DFF_PN0_/Q to u_release_scoreboard.stream[31].u_pages_gate.u_icg/GATE
   [INFO FLW-0956] 90 delay buffers that clock SRAMs only.
   [INFO RSZ-0032] Inserted 1901 hold buffers.
   [INFO FLW-0952] after the second repair: core_clk worst setup slack -0.272 ns
   [INFO FLW-0952] after the tree and repair: core_clk worst setup slack -0.491 ns, u_frame_parser.st_valid$_DFF_PN0_/Q to u_release_scoreboard.stream[35].pages_q[6]$_DFF_PN0_/D
   [INFO FLW-0952] after the tree and repair: pcie_clk worst setup slack -0.546 ns, pw_ready to u_tlp_former.pw_sop_q$_DFFE_PN0P_/D
   worst slack min 0.079

The SRAM read paths are gone from the worst list. What is left is the fan-out
of ``u_frame_parser.st_valid`` to the 64 stream page counters of the
scoreboard, and the ``pw_ready`` input into the TLP former, both of which the
final legalization worsened by about 0.2 to 0.3 ns after repair.

Global routing
--------------

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          790368        255421           32.32%             0 /  3 / 660
   Metal3          975574        415744           42.62%             4 /  0 / 197
   Metal4          785871         55256            7.03%             0 /  2 / 609
   Metal5          915119        136203           14.88%             5 /  0 / 113
   Total          3466932        862624           24.88%             9 /  5 / 1579
   [INFO GRT-0018] Total wirelength: 7951485 um
   [INFO ANT-0002] Found 428 net violations.
   worst slack max -5.733
   worst slack min -0.815

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow
   * - bank channels, west and east
     - 70, 7
   * - over the west banks, beside the mouth of the upper west channel
     - 115
   * - over the configuration and state SRAMs
     - 915
   * - over the ring table and crossing SRAMs
     - 471

The bank channels carry 77 of the 1,579, against thousands in r7; what is left
there sits at the mouth of the upper west channel. Most of the overflow is
vertical, in gcells of zero capacity over the north SRAMs, for the causes that
r9 found. The slack read on global-route parasitics (-5.733 ns setup,
-0.815 ns hold) follows the detours around those SRAMs; it was not broken
down by path in this run.

Own scripts on the tree netlist
-------------------------------

While routing ran, the scan and MBIST simulations ran on the netlist of
r10's 4_cts.odb (``make netsim-netlist NETSIM_ODB=...``, then ``scan-sim``,
``scan-sim-bad``, ``mbist-sim``, ``mbist-sim-bad`` on it)::

   chain 0: 1410 flops in the netlist, pattern out after 1410 shifts, PASS
   chain 1 to 6: 1409 flops in the netlist, pattern out after 1409 shifts, PASS
   chain 7: 1107 flops in the netlist, pattern out after 1107 shifts, PASS
   SCAN PASS
   scan-sim rejected the broken chain: chain 3: 1409 flops in the netlist, pattern out after 1408 shifts, FAIL
   mbist: mbist_done after 20391 core_clk cycles (172.8 us)
   mbist: failing macro ports: none
   MBIST PASS
   mbist-sim rejected the faulty macro: mbist: failing macro ports: 3

(The chain 1 to 6 line stands for six lines of the same form.)

Detailed routing
----------------

Attempt 4 first ran with 20 iterations. The first iteration took 25 minutes
and ended with 79,784 violations, and the run was stopped and restarted with
``-droute_end_iter 3`` (iterations 0 to 3) and no antenna round (976b638), so
that it reaches the GDS:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 79,784
     - 25
   * - 1
     - 40,631
     - 20
   * - 2
     - 36,392
     - 20
   * - 3
     - 5,807
     - 11

::

   [INFO DRT-0199]   Number of violations = 5807.
   Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5
   Cut Spacing          0      2      0      0     51      0
   Metal Spacing     1119      0     61    384      0    146
   Recheck             25      0      7      1      0      0
   Short             1718      2    397   1770      0    124
   Total wire length = 6349050 um.
   [INFO ANT-0002] Found 407 net violations.
   [INFO ANT-0001] Found 466 pin violations.

The count was still falling fast at the third iteration, so more iterations
would have removed most of it; where the rest lies (over the overflowing
gcells or elsewhere) was not mapped in this run. Antennas were not repaired
at all in this attempt (407 nets).

Finish, fill and GDS
--------------------

The flow's metal fill (platform rules less TopMetal2), its final report, the
GDS and the Activ and GatPoly fill (``fill_active: wrote .../6_filled.gds
(88 s)``, ``PASS  Activ and GatPoly density targets met``) took 16 minutes.

Sign-off
--------

``signoff run signoff/teide_sgw.toml`` was run on the layout in four groups
side by side, each with its own --out (``--only`` timing checks, layout
checks, decks, logic and function checks), so that it would end within the
session; the lock check found ../shared/lock beside the clone. This is the
same set of checks as one full run, but not one run, and the record check
was not run (no runs/signoff.csv yet). The structure check first failed on
``ing_tuser[6]``, which the specification leaves unread; with its
``[[allow]]`` entry it passed (7 of 7).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size, equiv, crossings, gatesim, structure
     - PASS
     - gatesim 22 of 22 (bench on the synthesized and final netlists)
   * - parasitics, corners, constrained, exceptions, sdc
     - PASS
     -
   * - slack
     - FAIL, 43 of 60
     - setup -8.751 ns at slow (u_buffer_manager.verdict_head to
       link_addr[4], 3,481 of 24,267 endpoints), -1.084 ns at typ; hold
       -0.307 ns (ing_tdata[14] to ip_data[14]; 206 endpoints at fast);
       recovery -6.894 ns in shift (core_rst_n to all 8,640 reset pins),
       -0.458 ns in func
   * - clocks
     - FAIL, 19 of 24
     - clock slew 836.88 ps at typ on 30 of 10,971 pins (at most 150);
       core_clk port registers 0.506 ns from the mean, 22 of 130
   * - electrical
     - FAIL, 9 of 28
     - 744 pins over the slew limit at slow (worst 8.802 ns), 307 over the
       capacitance limit (worst 739.9 fF at fanout12239/X)
   * - placement, macros, grid, power
     - PASS
     -
   * - ir
     - PASS
     - worst drop 1.27% on VDD and 1.20% on VSS (limit 1.6%)
   * - antenna
     - FAIL
     - 407 nets (worst ratio 314 at u_state_sram A_DIN[25])
   * - routing
     - FAIL, 4 of 16 (1,514 s)
     - 1,061 shorts between nets; rule misses in the router's list: Metal2
       1,600 shorts and 1,100 spacing, Metal4 1,859 shorts and 390 spacing,
       Metal3 372 shorts, Metal5 123 shorts, most of them a signal against
       the VDD or VSS straps
   * - lvs
     - FAIL, 12 of 13 (1,115 s)
     - 204 shorts in the extracted layout, VDD to VSS among them through
       shorted signal wires
   * - drc
     - not ended when this record was written
     - with the shorts above it is expected to fail; it stands in
       signoff/pending
   * - record
     - not run
     - no runs/signoff.csv

Own scripts on the final layout
-------------------------------

``make signoff-scripts`` stopped after its first script, check_floorplan on
6_final.odb, which found the scan chains cut: it traced chains through
buffers only, and hold repair had put delay cells (``sg13g2_dlygate*``) on
the shift paths. The script now traces through delay cells too (it still
rejects both of its bad cases), and on 6_final.odb it passed every item,
with the farthest capture flop 37.2 um from its SRAM pin. The Makefile now
runs every script even when one fails. The other scripts were then run by
hand on the same database:

::

   DECAP_SPARES PASS
   PASS  decap covers 741845 of 873237 free sites (85.0%, at least 50%)
   PASS  spare cells without ties are 2.26% of 79665 instances that are not fill, decap, tap or antenna (1800 cells, at least 2%)
   PASS  farthest core point (9.60, 156.27), over u_packet_buffer.bank\[0\].u_bank.u_macro is 141.32 um from the nearest spare cell spare_15_5_inv_2 (at most 150 um)
   TM2.bR PASS
   RESET PASS

On the final netlist (6_final.v) the scan shift simulation passed every
chain whole (1,410, six of 1,409 and 1,107 flops, SCAN PASS) and rejected the
broken chain 3 (1,408 shifts for 1,409 flops). The MBIST simulation on the
final netlist passed: all 14 macros in 20,391 core_clk cycles, mbist_fail
0000000000000000, MBIST PASS. Each bad
case was rejected: check_decap_spares on its damaged database,
check_tm2 on the 4 um pair, fill_active on the empty block, reset-sim on the
RTL without the reset of ``ing_tready``.

What it shows
-------------

- Global overflow over the north SRAMs and at the west channel mouth is the
  root of most misses: the routes detour, and the slew, capacitance and setup
  misses follow. It is the first thing to fix (floorplan of the
  configuration and state SRAMs, the ring-table strip, the channel mouth).
- The reset net has no buffer tree in shift mode, where test_mode passes the
  reset pins straight through: every reset pin misses recovery by up to
  6.9 ns.
- Detailed routing and antenna repair need their full iterations once the
  overflow is gone.
- Hold misses at the ingress ports (ing_tdata to ip_data) and in the
  configuration unit remain after repair at the tree.

