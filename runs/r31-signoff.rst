r31: make signoff of efae5d9
============================

r31 is ``make signoff`` from a clean clone of efae5d9 on the pinned thread
counts (eight, ten for the router). It is the first full run that keeps
sg13g2_buf_1 out of every step (d446217) and runs 62b1136's ECO with its
antenna rounds, and the first with three antenna rounds after routing
(2209a85). The clone was brought forward to a4a34aa while the ECO ran, so
that its sign-off step would read the MBIST watcher of 4f37d1a and the
pending rows of 06e8239. The ECO had already started with efae5d9's
eco.tcl, so a4a34aa's return of far-moved cells is not in r31; every stage
up to the GDS ran with efae5d9's flow files.

Flow
----

Synthesis to detailed placement took 11 minutes, the tree 5, the global
route 17, detailed routing 1 h 57 min and the ECO 1 h 3 min.

.. list-table::
   :header-rows: 1

   * - Step
     - r31
     - r29
   * - detailed placement, setup core / pcie (ns)
     - +0.051 / +1.005
     - -0.191 / +0.835
   * - after the tree and repair (ns)
     - +0.198 / +0.923
     - +0.207 / +0.770
   * - register clock pin slew at slow after the tree
     - 0.164 ns worst, 1 pin over the 0.150 ns target
     - 0.120 ns
   * - global route: overflow at every route
     - 0
     - 0
   * - after repair at global route (ns)
     - +0.146 / +0.635, 9 hold buffers
     - +0.108 / +0.326
   * - antenna diodes at global route, antenna nets left
     - 3,285, 0
     - 3,765, 0
   * - detailed routing, first round
     - 0 violations after 22 passes (1 h 31 min)
     - 0 after 15 passes (1 h 25 min)
   * - antenna rounds after routing
     - 88 diodes, then 2; 0 router violations and no antenna net left
     - one round of 57 diodes, 2 nets left

The ECO started from a smaller repair than r29's::

   [INFO FLW-0981] before the ECO: slow setup worst -1.163 ns, 44 endpoints failing, total -15.512 ns, u_tlp_former.buffer_read[1]$_DFFE_PN0P_/Q to u_tlp_former.upcoming_data[21]$_DFFE_PN0P_/D
   [INFO FLW-0981] before the ECO: fast hold worst -0.048 ns, 13 endpoints failing, total -0.268 ns, u_packet_buffer.bank[7].slot1_data[41]$_DFF_PN0_/Q to u_packet_buffer.bank[7].u_bank.u_macro/A_DIN[41]
   [INFO FLW-0987] before the ECO: 89 slew and 33 capacitance violations
   [INFO FLW-0980] ECO: 117 cells added (16 sg13g2_dlygate4sd3_1, 81 sg13g2_buf_2, 20 sg13g2_buf_4), 1630 removed, 103 resized, 0 moved, 644 pins reconnected; 495 nets to route again.
   [INFO FLW-0984] ECO route: 0 violations left.
   [INFO FLW-0993] ECO antenna round 2: 0 router violations left.
   [INFO FLW-0981] after the ECO: slow setup worst -0.065 ns, 2 endpoints failing, total -0.089 ns, u_frame_parser.st_stream[2]$_DFFE_PN0P_/Q to u_release_scoreboard.stream[50].pages_q[7]$_DFF_PN0_/D
   [INFO FLW-0981] after the ECO: fast hold worst 0.001 ns, 0 endpoints failing, total 0.000 ns, u_packet_buffer.bank[2].slot1_data[62]$_DFF_PN0_/Q to u_packet_buffer.bank[2].u_bank.u_macro/A_DIN[62]
   [INFO FLW-0987] after the ECO: 7 slew and 4 capacitance violations

Its route took 30 minutes (r29b: 1 h 30 min for 683 nets). The 495 nets
routed again broke the antenna rule on 11 nets, which two antenna rounds
(18 and 2 diodes) cleared.

Sign-off
--------

``signoff run --record`` in make signoff was killed by the kernel's
out-of-memory killer (14.6 GB) after 22 groups had reported, beside two
trial ECOs on other clones. Those groups are below as the run printed them.
The layout groups that had not reported ran again on their own
(``signoff run --only routing,lvs,drc,ir,antenna -j 8 --out
build/signoff-r31-layout``), whose verdict line reads SIGNOFF FAIL on the
stale antenna row alone (removed since). The rtl group ran by hand afterwards
(``signoff run --only rtl -j 3 --out build/signoff-r31-rtl``) and passed. The lock group reads N/A in the clone, which
has no copy of the locked limits beside it.

.. list-table::
   :header-rows: 1

   * - Group
     - r31
   * - design, size, structure, placement, bench, equiv, crossings, grid,
       parasitics, corners, coverage, gatesim, constrained, exceptions, sdc,
       power, macros, mutants
     - pass
   * - clocks
     - 24 of 24 (r29c after its ECO: 202.79 ps at typ on 2 pins)
   * - slack
     - 55 of 57: setup -0.06494 ns at slow in func and mbist, 2 of 24,410
       endpoints, 0.089 ns in all, u_frame_parser.st_stream[2] to
       u_release_scoreboard.stream[50].pages_q[7]; hold met
   * - electrical
     - 21 of 28: 7 slew pins at slow (_175949_/B2 2.592 ns against 2.507),
       3 capacitance pins at slow (place31306/X 630.4 fF against 600), none
       at typ and fast; port_buffers fails on mbist_start
   * - antenna
     - no net breaks a rule; only the stale pending row fails
   * - routing, lvs
     - every item passes (6 of 6, 13 of 13)
   * - ir
     - 2 of 2: static drop 1.2837% on VDD (15.4 mV at
       clkbuf_leaf_49_pcie_clk_regs) and 1.175% on VSS (14.1 mV) against 1.6%
   * - drc
     - 3 of 3: the kit's deck, 862 rules, no marker (4,141 s); the GDS holds
       every shape and cell of the database
   * - rtl
     - 6 of 6 (6,213 s, run on its own with -j 3); sign-off's notes: compared
       only with scan_en = 0 and test_mode = 0, and the eight scan_out ports
       not compared

Own scripts in make signoff: check_floorplan on the final layout, SCAN,
RESET, MBIST (20,391 cycles, all 14 macros written and read at every
address, and the faulty and skipped macro cases rejected), DECAP_SPARES
(58.0%, reach 138.37 um), TM2.bR, the fill measurement (Activ 36.11%, Metal2
36.76% with its lowest window at 27.09%, Metal3 38.82%), VIEWS (89
checks, 19 damaged copies rejected) and the strict antenna check (no marker
in 31 rules, ANTENNA_STRICT PASS) pass.

What is left
------------

The ECO finishes on placement estimates for the nets it changes, so its
extraction after the route still shows 7 slew and 4 capacitance pins and
-0.065 ns. A second ECO pass on the extraction was tried on a copy of r31's
database after its ECO (r31b, 67b4b49, four threads): it sized 6 drivers
and put in one sg13g2_buf_4 (8 cells added, 12 resized, 44 nets), routed
them to 0 violations and needed one antenna round (3 nets)::

   [INFO FLW-0981] after the ECO: slow setup worst -0.227 ns, 9 endpoints failing, total -0.793 ns, u_core_mbist.func_block_q$_DFFE_PN0P_/Q to _215150_/D
   [INFO FLW-0987] after the ECO: 3 slew and 0 capacitance violations

Slew and capacitance improved, but setup got worse, from paths of
u_core_mbist.func_block_q that the pass did not set out to change. Its
changed nets are sized on the same estimates as the first pass's, so the
second pass was taken out again (2da93dd); the paths it moved were not
read. mbist_start's buffer (b0d9c68) needs a new placement.
