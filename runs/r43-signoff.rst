r43: make signoff of 2211e04 from a clean clone
================================================

r43 is ``make signoff`` from a clean clone of 2211e04, one command from
synthesis to the end of sign-off and the own scripts, with the build folder
empty at its start (06:30). Thread counts are the pinned ones (eight, ten for
the router and the ECO). The machine ran one CI run of .ci/run beside it,
during placement and the tree (ac6ab03, passed). 2211e04 holds the
configuration-verdict mend (3cb2631), the channel blockage of d5a628b, the
delay cells of the electrical pass (30a400e) and the testbench's mend of
configuration frames (858630f). The commits after it up to the head that
reports r43 change records and the README only.

Flow
----

Every figure up to the ECO equals r41's (``make signoff`` of d5a628b, whose
flow inputs up to the electrical pass are the same), so the flow repeats
exactly at its pinned thread counts.

.. list-table::
   :header-rows: 1

   * - Step (end, from the file dates)
     - r43
   * - synthesis, floorplan (06:32)
     - 11,080 scan flops, 183 pins north and 36 south, 14 macros placed
   * - placement (06:45)
     - core / pcie setup +0.104 / +0.957 ns after repair, +0.071 / +0.882
       ns after detailed placement; 864 capture flops beside their pins
   * - clock tree and its repair (06:51)
     - -0.747 ns after the tree, +0.067 / +0.847 ns after repair; register
       clock pin slew at slow 0.147 ns worst
   * - global route (07:11)
     - -4.471 / -1.515 ns before its repair, +0.225 / +0.560 ns after
       repair and 3,378 antenna diodes (303 nets over the LEF rules); 0
       overflow at every route
   * - detailed routing (10:16)
     - 0 violations after the first round; antenna round 1: 48 nets, 77
       diodes, router 0; round 2: 2 nets, 2 diodes, router 0; then no
       antenna net (3 h 5 min with the antenna rounds)
   * - ECO (11:31)
     - before: slow setup +0.134 ns, slow hold +0.042 ns, fast hold -0.019
       ns (2 endpoints), 26 slew and 12 capacitance pins; 76 cells added,
       786 decap removed, 14 resized, 169 nets routed again, router 0,
       antenna rounds 17 and 4 diodes, router 0; after: slow setup -0.615 ns
       on ``u_core_mbist.bist_addr_q[1]`` to bank 1's ``A_BIST_ADDR[1]``
       (the flop restored after the legalizer moved it 365.9 um), fast hold
       -0.019 ns, 0 slew and 6 capacitance pins
   * - electrical pass (from 11:31)
     - pass 1: the same lines as r42's (runs/r42-eco.rst): 3 delay cells
       ahead of the link SRAM's A_ADDR[8] (hold -0.019, setup 7.305 ns),
       A_ADDR[5] (-0.015, 7.283) and A_ADDR[3] (+0.019, 7.165), 6 drivers
       sized, 7 diodes, 25 nets routed again (12:29); after it: slow setup
       +0.213 ns, slow hold +0.043 ns, fast hold +0.031 ns (bank 3
       A_DIN[24]), 0 slew and 2 capacitance pins; pass 2: 2 drivers sized,
       4 nets to route again, routing at 13:00
   * - finish and GDS
     - not reached at 13:00

Sign-off
--------

Not reached. These records were written at 13:00, while pass 2 of the
electrical pass was routing. The stages after the ECO took about 55 minutes
in r42 and sign-off took 2 h in r39, so r43's sign-off could not end in the
session that started it. Its build folder holds every stage's database, so a
later run can take r43 on from 5_4_eco.odb (``make eco-electrical finish gds
signoff-run signoff-scripts TEIDE_SIGNOFF_BUILD=1``) if the folder is still
there, and otherwise ``make signoff`` from a clean clone, which takes about 8
hours at this pace.

Every flow figure up to the ECO equals r41's, and pass 1 of the electrical
pass printed r42's lines and figures.
r42 ran the same electrical pass (30a400e) on the same database, and its
sign-off passed every group that ended (26 of 28; drc and rtl had not
ended). That is an expectation for r43, not a result of it.

Not run on r43: the rest of the electrical pass, fill, GDS, the sign-off
command, the own scripts and ``make release``.
