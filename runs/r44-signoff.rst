r44: make signoff of b2c45b4 from a clean clone, with the router on fourteen threads
====================================================================================

The machine was replaced again before this session, so r43's build folder was
gone and r43 could not be taken on from its ECO. r44 is ``make signoff`` from
a clean clone of b2c45b4, started at 15:20 with the build folder empty.
b2c45b4 is 2211e04's RTL and flow (the configuration-verdict mend 3cb2631,
the channel blockage of d5a628b, the delay cells of 30a400e and the
testbench's mend 858630f) with one change: detailed routing, the ECO and the
electrical pass run on fourteen threads (ROUTE_CORES in flow/flow.mk) instead
of ten. The other stages keep eight. One CI run of .ci/run on b2c45b4 ran
beside placement and the tree (passed, rc=0).

Why fourteen threads
--------------------

r43 took 3 h 5 min to route on ten threads and about 2 h more to reach the
electrical pass's second pass, so a build from a clean folder could not reach
the end of sign-off (about 2 h) within eight hours. Fourteen is the machine's
fifteen cores less one.

The router's result does not follow the thread count
----------------------------------------------------

Every figure that r44 printed up to the end of its ECO equals r43's
(runs/r43-signoff.rst) and r41's: +0.104 / +0.957 ns after placement repair,
+0.067 / +0.847 ns after the tree and its repair, +0.225 / +0.560 ns after the
repair at global route with 3,378 diodes, 48 antenna nets after detailed
routing (77 diodes) and 2 after the first round (2 diodes), and before the ECO
slow setup +0.134 ns, slow hold +0.042 ns, fast hold -0.019 ns on two
endpoints, 26 slew and 12 capacitance pins; the ECO added the same 76 cells,
took out 786 decap cells, resized 14 and routed 169 nets again, and after it
read slow setup -0.615 ns on ``u_core_mbist.bist_addr_q[1]`` to bank 1's
``A_BIST_ADDR[1]``, slow hold +0.064 ns, fast hold -0.019 ns on the same two
link SRAM address pins, 0 slew and 6 capacitance pins, as r43 did. The comment in
flow/flow.mk that the router's result follows its thread count did not hold
between ten and fourteen threads on this design. That is a reading of two
runs, not a proof.

Where the time goes
-------------------

From the log dates and the router's own timings (DRT-0267, ``Took``):

.. list-table::
   :header-rows: 1

   * - Step
     - r44 (14 threads for the router)
     - r43 (10 threads)
   * - synthesis and floorplan
     - 15:20 to 15:23
     - 2 minutes
   * - placement, detailed placement, checks
     - 15:23 to 15:39
     - to 06:45
   * - clock tree and its repair
     - to 15:45
     - to 06:51
   * - global route step (pin access 539 s, global route 153 s, repairs,
       3,378 diodes)
     - 15:45 to 16:08 (23 min)
     - 20 min
   * - detailed routing to 0 violations (pin access 4.5 min, then 12
       passes: 19.7, 17.1, 15.1, 12.3, 5.1, 2.9, 2.4, 1.4, 3.7, 1.5 and 0.8
       min, the last with nothing left)
     - 16:12 to 17:40 (5,233 s)
     - not read
   * - antenna round 1 (48 nets, 77 diodes; 3,068 violations after its
       first pass) and round 2 (2 nets, 2 diodes; two passes of about 6
       min each for 3 violations)
     - 17:40 to 18:55 (1 h 15 min)
     - not read
   * - detailed routing with its antenna rounds
     - 2 h 43 min
     - 3 h 5 min
   * - ECO: extraction and repair (to 19:05), route of 169 nets (to about
       19:33, first pass 6.6 min with 3,879 violations), antenna round 1 (9
       nets, 17 diodes) and round 2 (2 nets, 4 diodes), about 15 min each,
       extraction and report
     - 18:56 to 20:08 (1 h 12 min)
     - 1 h 15 min
   * - electrical pass
     - from 20:08
     - pass 1 58 min; pass 2 not ended at 13:00

Fourteen threads saved 22 minutes of routing and 3 minutes of the ECO, not
the third that the thread count promised. The first four passes carry most of the main route, leaving
54,866, 26,985, 23,529 and 1,516 violations; 20,481 of the first pass's are
Metal2 shorts and 11,203 Metal2 spacing. Each antenna
round and each ECO route starts the router again over the whole die: its
first pass took 6 to 7.5 minutes whether it had 48 nets or 2 to route, and
the ECO's first pass left 3,879 violations for 169 nets.

Global-route trials (not part of the flow)
------------------------------------------

The platform's global-route adjustment is 0.05 on every layer, and on r44's
global route Metal2 carries 28% of its resources and Metal4 5.3%. The tool's
notes for this kit report that a larger adjustment on Metal2 and Metal3 halved
detailed routing on another design. Trials on copies of r44's 4_cts.odb, with
an uncommitted hook in flow/global_route.tcl that sets the adjustment before
pin access (B, and E's whole step below) or a trial script that runs only the
global route without pin access (E, F, G), on two to four threads beside r44:

.. list-table::
   :header-rows: 1

   * - Trial
     - Adjustment
     - Overflow after 30 extra iterations at most
   * - G (as the flow)
     - 0.05 on every layer
     - 0 (after 11 extra iterations); Metal2 27.9%, Metal4 5.3%
   * - E
     - Metal2 0.3, the rest 0.05
     - 0 (after 12); Metal2 demand 201,042 against 220,732, Metal4 61,137
       against 41,420; wire 7,019,136 um against 6,983,128
   * - F
     - Metal2 0.5, Metal3 0.15, the rest 0.05
     - 45 left
   * - B (the whole step, with pin access)
     - 0.3 on every layer
     - 1,211 left (M2 532, M3 199, M4 273, M5 207), most of it at the
       mouths of the ring and crossing channels (x 2,100 to 2,400 um, y
       1,300 to 1,500 um) and beside the left bank column (x 700 um)
   * - A
     - Metal2 0.65, Metal3 0.5, 0.15 above
     - stopped at its 29th extra iteration

So the channel mouths bound any adjustment that applies to the whole die. E
routes globally without overflow; its detailed route was stopped after the
first pass (below), and the flow is unchanged.

State when these records were written
-------------------------------------

At 20:50 r44 was in the antenna round of its electrical pass's first pass.
That pass printed r43's and r42's lines: three sg13g2_dlygate4sd1_1 cells
ahead of the link SRAM's A_ADDR[8] (hold -0.019, setup 7.305 ns), A_ADDR[5]
(-0.015, 7.283) and A_ADDR[3] (+0.019, 7.165), 7 diodes, 6 drivers sized, 25
nets routed again, router 0 after the route. Its figures after the pass were
not yet printed.

Not run on r44 when these records were written: the rest of the electrical
pass, fill, GDS, the sign-off command, the own scripts and ``make release``.
Its build folder holds every stage's database up to 5_4_eco.odb; if the
folder is still there, ``make eco-electrical finish gds TEIDE_SIGNOFF_BUILD=1``
and then ``make -k -j2 signoff-run signoff-scripts`` take it to its verdict in
about 4 h.

The budget of a clean build
---------------------------

r44 reached the end of its ECO after 4 h 48 min. r43's electrical pass took
58 minutes for its first pass and had not ended its second after 1 h 29 min;
fill and GDS took 23 minutes in r34; the sign-off run took 1 h 52 min in r36
and about 2 h in r39, and its rtl check alone took 6,273 to 7,284 s in
those runs. A clean
``make signoff`` therefore takes more than eight hours, and cannot reach its
verdict within one working session on this machine. What costs most is
measured above: the router's first passes over the whole die, which every
antenna round and every ECO or electrical route repeats (about 15 minutes a
round here, 1 h 15 min for the route step's two antenna rounds and about 30
minutes for the ECO's), and the main route's first four passes over a Metal2
that the global route fills while Metal4 carries 5%.

Two changes follow from these readings. Neither has been run past the point
given:

- The route step's antenna rounds left to the ECO, whose own rounds run
  anyway (MAX_REPAIR_ANTENNAS_ITER_DRT = 0 in a sign-off build). The route
  step's two rounds took 1 h 15 min; the ECO's rounds would then take the 48
  nets with its own 9. Not run.
- Metal2 adjustment 0.3 at global route (trial E above). The route step of
  the flow (``make route``, eight threads, beside r44's electrical pass) ran on
  trial E's global route (0 overflow at every route, +0.215 / +0.276 ns after
  its repair against the flow's +0.225 / +0.560, 3,425 diodes) and was stopped
  after its first pass: 43,969 violations against r44's 54,866, Metal2 shorts
  12,795 against 20,481, 3 h 14 min of processor time against 4 h 0 min, and
  Metal4 463,419 um of wire against 329,943. Whether the later passes and the
  antenna rounds shorten with it was not measured, nor the timing after
  routing; pcie_clk's setup at global route fell by 0.284 ns.
