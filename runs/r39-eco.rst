r39: r38's routed database through the electrical pass of eb106a5, and its sign-off
=====================================================================================

r39 takes r38's build (``make signoff`` of 894c8ad from a clean clone,
runs/r38-layout.rst) at its timing ECO's output, 5_4_eco.odb, and runs the
rest of ``make signoff`` on it from a checkout of eb106a5: ``make
eco-electrical finish gds TEIDE_SIGNOFF_BUILD=1``, then ``signoff run
--record`` and the own scripts (``make -k -j2 signoff-run signoff-scripts``),
at the pinned thread counts (ten for the electrical pass). It is not one
``make signoff`` from a clean clone. Between 894c8ad and eb106a5 the RTL,
the constraints and every flow stage before the electrical pass are
unchanged (``git diff 894c8ad eb106a5`` touches flow/config.mk only in the
electrical pass's settings, flow/eco_nets.tcl only by new procedures that
flow/eco.tcl does not call, flow/eco_electrical.tcl and
signoff/teide_sgw.toml), so a clean ``make signoff`` of eb106a5 runs the same
stages up to 5_4_eco.odb.

What r38's sign-off failed, and the causes read on its database
----------------------------------------------------------------

Read with the sign-off parasitics on r38's 6_final.odb (probe sessions, not
committed):

- electrical, bank 5's slot 1 clock gate at 322.2 fF against 300, and
  clocks, port skew 1.1661 ns at ``u_packet_buffer.bank[4].slot0_data[35]``:
  the four clock gates of banks 4 and 5 stand in one row-wide gap between
  hard blockages on bank 5's SRAM's top edge, and the tree builder put the
  first buffer of each gated tree at the centre of its registers, about
  220 um away (bank 4's registers below bank 5's SRAM, bank 5's above it).
  Each sg13g2_slgcp_1 drove that wire alone: 0.23 to 0.32 pF, 1.46 to 2.02 ns
  of slew at the slow corner (every other gate 0.21 ns or less), about 1.1 ns
  of gate delay, so those registers were clocked about 1.1 ns after the mean.
  The electrical pass left them, since its selection (eco_nets.tcl,
  limit_nets) takes signal nets only.
- clocks, slew 157.65 ps at typ on ``u_buffer_manager.link_write_next[4]``:
  that register hangs on an upper net of the core_clk tree
  (``clknet_7_74_0_core_clk_regs``), about 430 um from its driver, 0.193 ns
  at slow.
- crossings: ``u_credit_crossing.write_count[3]`` and ``read_count[3]``
  reach the synchronizers, since synthesis shares the top bit of each binary
  count with its Gray code. They are now in the synchroniser entry of
  signoff/teide_sgw.toml, as the builder's and former's counts are.
- the strict antenna check (check_antenna_strict, after r38's record was
  written): 12 markers, all of one gate, ``fanout36190/A``, at a cumulative
  ratio of 200.07 against 200 on Metal2 with no diode; check_antennas put the
  same gate at 199.38, since its figure leaves out the gate's own Metal1.

The electrical pass of eb106a5
------------------------------

Each pass now also gives a clock gate whose output slew is over 0.4 ns
(TEIDE_CLOCK_GATE_SLEW) an sg13g2_buf_8 in the nearest gap of whole sites
within four rows, which takes over the gate's output net (the gate drives the
buffer alone on a new net), gives a register clock pin over the clock slew
target (0.150 ns at slow) an sg13g2_buf_8 of its own, and puts a diode
beside every gate whose cumulative antenna ratio on the routed wires reaches
95% of the ratio required on that layer (TEIDE_ANTENNA_ROUTED_FRACTION).
Hard placement blockages count as cells when the gap is chosen: a first try
with the tree's sg13g2_buf_16, placed without them, was legalized 30 to
220 um away, and was stopped before its route.

From the electrical pass's log (5_5_eco_electrical)::

   before the electrical pass: slow setup worst 0.176 ns, slow hold 0.001 ns, fast hold 0.010 ns
   before the electrical pass: 2 slew and 7 capacitance violations
   electrical pass 1: 5 clock gates or clock pins over their slew targets, 5 gates at 95% of their antenna ratio or more.
   clock_eco1_gate_1 .. 4 (sg13g2_buf_8) 23.0, 19.1, 11.5 and 14.4 um from the gates of bank 4 slot 0, bank 4 slot 1, bank 5 slot 0, bank 5 slot 1
   clock_eco1_pin_1 (sg13g2_buf_8) beside u_buffer_manager.link_write_next[4]/CLK (0.193 ns)
   antenna_eco1_1 .. 5 beside fanout36190/A (199.38), hold36696/A (194.28), place31610/A (194.57), _134730_/A1 (195.63), _135546_/B (197.02)
   ECO: 82 cells added (2 sg13g2_buf_4, 70 sg13g2_dlygate4sd3_1, 5 sg13g2_antennanp, 5 sg13g2_buf_8), 750 removed (decap), 6 resized
   electrical pass 1 route: 0 violations left.
   after electrical pass 1: slow setup 0.176 ns, slow hold 0.127 ns, fast hold 0.039 ns; 0 slew and 0 capacitance violations
   electrical pass 2: 1 gate at 95% (fanout36190/A, 195.05 on Metal2): one more diode, route 0 violations
   electrical pass 3: the same gate at 195.83: one more diode, route 0 violations
   after electrical pass 3: slow setup 0.176 ns, slow hold 0.127 ns, fast hold 0.039 ns; 0 slew and 0 capacitance violations
   after the electrical pass: 0 clock gates or clock pins over their slew targets, 0 gates at 95% of their antenna ratio or more.

The 70 hold buffers are the hold that the earlier gated clocks moved onto the
bank write buffers' paths into the bank SRAMs. The router joined the
diodes of ``fanout36190/A`` above Metal2 in each pass, so the ratio on its
Metal2 stayed at 195 to 196 and fell under 95% only after the third pass's
route. The GDS was filled at 02:46.

Sign-off
--------

``signoff run --record`` started at 02:46 beside the own scripts and ended
at 04:48; ``make -k -j2 signoff-run signoff-scripts`` exited with status 0.
The verdict line::

   SIGNOFF PASS teide_sgw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

lock is not applicable in that run because the checkout's folder had no
locked limits beside it. ``signoff run --only lock`` on the same checkout,
with them beside it, then gave ``PASS  lock 2 of 2 items passed``.

The group lines, as printed::

   PASS  design 14 of 14, size 2 of 2, structure 7 of 7, placement 3 of 3,
         bench 16 of 16, equiv 6 of 6, antenna 1 of 1, crossings 8 of 8,
         parasitics 3 of 3, coverage 11 of 11, grid 7 of 7, corners 15 of 15,
         gatesim 24 of 24, constrained 26 of 26, exceptions 3 of 3, sdc 33 of 33,
         power 4 of 4, macros 19 of 19, goals 3 of 3
   PASS  electrical   28 of 28 items passed, 394 s
   PASS  slack        57 of 57 items passed, 397 s
   PASS  clocks       24 of 24 items passed, 671 s
   PASS  mutants      2 of 2 items passed, 1259 s
   PASS  routing      6 of 6 items passed, 1268 s
   PASS  lvs          13 of 13 items passed, 1444 s
   PASS  ir           2 of 2 items passed, 1472 s
   PASS  drc          3 of 3 items passed, 5138 s
   PASS  rtl          6 of 6 items passed, 7284 s
   N/A   levels, faults; record (15 figures written to runs/signoff.csv, not compared)

Figures from its report (build/signoff/teide_sgw/report.json):

- setup +0.17619 ns at slow in func and mbist
  (``u_frame_parser.st_first`` to stream 24's frames clock gate enable), hold
  +0.038559 ns at fast (shift; +0.038578 in func and mbist), +0.12655 ns at
  slow;
- port skew 0.24921 ns core_clk and 0.18173 ns pcie_clk at slow (at most
  0.5), 0.13321 ns at fast on ``u_packet_buffer.bank[4].slot0_data[35]``
  (1.166 ns at slow on r38); clock slew 99.726 ps at typ, worst
  ``u_credit_crossing.cred_stream_q[4]`` (at most 150; 157.65 on r38);
- electrical: no pin over a limit; worst slew ``u_ring_sram`` A_DIN[32]
  0.5855 ns against 0.5952 at slow, worst capacitance ``place34101/X``
  597.5 fF against 600 at slow, fanout 8 of 8;
- static IR drop 1.3132% on VDD (15.8 mV), 1.1913% on VSS (14.3 mV), at
  most 1.6%;
- power 128.98 mW, cell area 1.52769e6 um2, wire 5.58853e6 um, 90,730 timed
  endpoints (runs/signoff.csv).

Own scripts in the same make, each beside its bad case, which each rejected:
check_floorplan on the final layout (capture flop behind each of 864 SRAM
output pins, the farthest 31.6 um from its pin); SCAN PASS (7 core_clk chains
of 1,409 and 1,408 flops, 1 pcie_clk chain of 1,193); RESET PASS; MBIST PASS
(all 14 macros written and read at every address); DECAP_SPARES PASS (decap
in 58.0% of the free sites, 2,112 spare cells, 2.61% of 81,031 instances,
farthest core point 138.37 um from a spare); TM2.bR PASS; the fill step's
density targets met; VIEWS PASS with check_views; ANTENNA_STRICT PASS (no
marker in 31 rules, with the diode counted layer by layer).

mutants printed the same five survivors as the function run of 3bb8dab's
files (6, 18, 20, 28 and 111; runs/mutants-survivors.rst).

Release bars
------------

``make release`` on r39's build, in its own folder (build/signoff-release),
from 04:48 to 06:53, exited with status 0::

   SIGNOFF PASS teide_sgw: 30 passed; not applicable: frozen, rebuilt, levels, faults

lock 2 of 2, record 17 of 17 (every figure of runs/signoff.csv met again),
drc 3 of 3 in 1450 s, rtl 6 of 6 in 7516 s.
