r36: make signoff of 1784e26 from a clean clone
================================================

r36 is ``make signoff`` from a clean clone of 1784e26, one command from
synthesis to the end of sign-off and the own scripts, with the build folder
empty at its start. Thread counts are the pinned ones (eight, ten for the
router and the ECO). The machine ran nothing else but one CI run of .ci/run
(16 min 40 s, during placement and global route). 1784e26 is ef42c45's
flow (r34's electrical pass) with signoff/pending empty (042a7d3) and
records; the commits after it up to the head that reports r36 change
.ci/run and records only.

Flow
----

Every figure up to the ECO equals r33's (``make signoff`` of 0603bba, whose
flow inputs are the same), and the ECO and the electrical pass print r34's
lines, so the flow repeats exactly at its pinned thread counts.

.. list-table::
   :header-rows: 1

   * - Step (start, from the log dates)
     - r36
   * - synthesis, floorplan (08:02)
     - 2 minutes and 1 minute
   * - global placement, placement repair (08:05)
     - setup core -0.361 ns before repair, +0.125 ns after; pcie +0.853 ns
   * - detailed placement (08:14)
     - 338 of 1,309 signal cells moved to the side of their loads; capture
       flops moved back beside their pins
   * - clock tree and its repair (08:16)
     - +0.217 / +0.610 ns after the tree and repair; register clock pin slew
       at slow 0.175 ns worst (2 pins over the 0.150 ns target at slow, which
       sign-off judges at typ)
   * - global route (08:22)
     - -2.902 / -1.740 ns before its repair, -0.201 / +0.587 ns after design
       repair, +0.206 / +0.587 ns after repair and 3,332 antenna diodes
       (313 nets over the LEF rules on the global route); 0 overflow
   * - detailed routing (08:33)
     - 0 violations after the first round (10 passes); antenna round 1: 39
       nets, 68 diodes, router 0; round 2: 2 nets, 4 diodes, router 0; then
       no antenna net (1 h 46 min with the antenna rounds)
   * - ECO (10:19)
     - before: slow setup +0.275 ns, fast hold +0.024 ns, 12 slew and 8
       capacitance pins; 66 cells added, 696 decap removed, 21 resized, 174
       nets routed again, router 0, antenna rounds router 0
   * - electrical pass (11:06)
     - before: 2 slew pins (A_MEN of both crossing SRAMs, 0.6002 ns against
       0.5952) and 4 capacitance pins (600.7 to 620 fF against 600); 5
       drivers sized, _150304_ restored (moved 37.8 um), two sg13g2_buf_4
       for the A_MEN pins (60.7 and 49.2 um from their place), 6 hold
       buffers, 23 nets routed again, router 0; after: slow setup +0.266 ns,
       fast hold +0.028 ns, 0 slew and 0 capacitance pins; pass 2 had
       nothing to change
   * - finish and GDS (11:28)
     - fill_active PASS: Activ lowest 800 um window 32.04%, Metal1 34.67%,
       Metal2 27.08%, Metal3 30.60%, Metal4 29.40%, Metal5 35.81%, every
       target met; 6_filled.gds at 11:46

Sign-off
--------

``make -k -j2 signoff-run signoff-scripts`` started at 11:46 inside
``make signoff`` (``signoff run signoff/teide_sgw.toml --record -j 12``);
``make signoff`` ended at 13:38 with exit status 0. The verdict line::

   SIGNOFF PASS teide_sgw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The group lines, as printed::

   PASS  lock 2 of 2, design 14 of 14, bench 16 of 16, coverage 11 of 11,
         mutants 2 of 2, gatesim 24 of 24, size 2 of 2, equiv 6 of 6,
         structure 7 of 7, crossings 8 of 8, placement 3 of 3, macros 19 of 19,
         grid 7 of 7, corners 15 of 15, parasitics 3 of 3, sdc 33 of 33,
         constrained 26 of 26, exceptions 3 of 3, goals 3 of 3
   PASS  slack        57 of 57 items passed, 431 s
   PASS  clocks       24 of 24 items passed, 927 s
   PASS  electrical   28 of 28 items passed, 423 s
   PASS  antenna      1 of 1 items passed, 179 s
   PASS  routing      6 of 6 items passed, 1322 s
   PASS  lvs          13 of 13 items passed, 1482 s
   PASS  ir           2 of 2 items passed, 1540 s
   PASS  power        4 of 4 items passed, 1020 s
   PASS  drc          3 of 3 items passed, 5032 s
   PASS  rtl          6 of 6 items passed, 6688 s
   N/A   frozen, rebuilt, levels, faults; record (15 figures written, not compared)

Notes the tool printed with them: drc treats the four SRAM macros of the kit
as black boxes and did not check density (the fill step's own measurement
above does); the rtl proof compares with scan_en = 0 and test_mode = 0 and
leaves the scan outputs out (the scan shift simulation covers them).

runs/signoff.csv, written by this run's --record: setup slack +0.266241 ns,
hold slack +0.02798 ns, power 127.548 mW, cell area 1.51961e6 um2, wire
5.4874e6 um. They are the same figures as r34's, which the file held
before; the IR report gives 1.2664% (15.2 mV) worst static drop and 0.197
ns port skew, also r34's.

Own scripts in the same make, each bad case rejected (make stops on a
miss, and it ended with status 0): check_floorplan on the final layout (864
capture flops beside their pins); SCAN PASS (chains of 1,410, 1,409 x 6 and
1,178 flops, each shifted whole); RESET PASS; MBIST PASS (mbist_done after
20,391 core_clk cycles, 172.8 us, all 14 macros); DECAP_SPARES PASS (58.6%,
492,443 of 840,689 free sites; 2,112 spare cells, 2.62% of 80,672
instances; farthest core point 138.37 um from a spare); TM2.bR PASS; the
fill measurement's bad case rejected; VIEWS PASS (make views and
check_views, each damaged copy rejected); ANTENNA_STRICT PASS (no marker in
31 rules).

Release
-------

``make release`` ran alone on r36's build in the same clone at 1784e26,
14:50 to 16:35 (1 h 45 min), after ``make signoff`` had ended. It calls
``signoff run signoff/teide_sgw.toml --release -j 12 --out
build/signoff-release`` and exited with status 0. The verdict line::

   SIGNOFF PASS teide_sgw: 30 passed; not applicable: frozen, rebuilt, levels, faults

The group lines, as printed::

   PASS  lock 2 of 2, design 14 of 14, size 2 of 2, structure 7 of 7,
         placement 3 of 3, equiv 6 of 6, bench 16 of 16, crossings 8 of 8,
         grid 7 of 7, coverage 11 of 11, parasitics 3 of 3, corners 15 of 15,
         exceptions 3 of 3, constrained 26 of 26, sdc 33 of 33, macros 19 of 19,
         goals 3 of 3
   PASS  antenna      1 of 1 items passed, 100 s
   PASS  electrical   28 of 28 items passed, 374 s
   PASS  slack        57 of 57 items passed, 383 s
   PASS  gatesim      24 of 24 items passed, 780 s
   PASS  clocks       24 of 24 items passed, 939 s
   PASS  power        4 of 4 items passed, 958 s
   PASS  mutants      2 of 2 items passed, 1122 s
   PASS  routing      6 of 6 items passed, 1386 s
   PASS  ir           2 of 2 items passed, 1565 s
   PASS  lvs          13 of 13 items passed, 1570 s
   PASS  drc          3 of 3 items passed, 1654 s
   PASS  rtl          6 of 6 items passed, 6273 s
   PASS  record       17 of 17 items passed, 0 s
   N/A   frozen, rebuilt, levels, faults

The record group compared the run's figures with runs/signoff.csv (r36's
``--record``, committed unchanged) and found all 17 within their bounds. The
figures line gives the same values as the sign-off run: setup +0.26624 ns,
hold +0.02798 ns, 127.55 mW, 90,966 timed endpoints, 25 exceptions on 320
endpoints, ingress 7.553 Gb/s and a verdict after 5 cycles.

Two notes differ from ``make signoff``. Under the release bars drc ran 590
of the deck's rules and not the 862 of the sign-off run, with the note "the
kit's extra rules were not run: this is a release of over 10,000 cells";
the extra rules passed in r36's sign-off run on the same GDS. Neither run
checked density, which the fill step's own measurement covers (above). The
mutants group passed at 26 of 30 (86.667%, bar 85%) over all modules and 17
of 20 (85%, bar 70%) in control logic, and printed its survivors:

.. list-table::
   :header-rows: 1

   * - Survivor, as printed
     - What is known
   * - 6, rtl/buffer_manager.v:173, a page's allocation condition inverted
     - argued from the RTL in runs/mutants-yosys.rst (drawn there as 5), not
       proved
   * - 10, rtl/config_unit.v:204, ``check_q`` stuck at 1 for ``cu_applied``
     - argued in runs/mutants-yosys.rst (drawn there as 9), not proved
   * - 18, rtl/sram_2p_256x32.v:125, crossing port A's MBIST fail flag
       stuck at 0
     - needs a defect in the macro; tests/fault/ plants one in its own model
   * - 20, rtl/teide_sgw.v:772, the pcie-side functional block of crossing
       port B
     - argued as redundant in runs/mutants-yosys.rst, not proved
   * - 95, rtl/egress_reader.v:132, ``~link_sent`` stuck at 1 in
       ``link_go``
     - not looked at
   * - 101, rtl/mbist_controller.v:172, the ``STATE_LEAD`` match stuck at 1
       for ``wait_count``
     - a test gap, argued from the RTL and not simulated: the counter then
       runs free, so the lead before the first BIST enable lasts 1 to 8
       cycles instead of 2 and only the run length changes. The benches of
       the function groups do not check the MBIST run length (the own MBIST
       script on the netlist does, at 20,391 cycles)
   * - 109, rtl/packet_buffer.v:82, bank 6's slot 0 gate enabled on every
       push
     - a test gap, argued from the RTL and not simulated: slot 0 is then
       overwritten by a beat pushed to slot 1, which only matters while
       slot 0 holds a beat that is not written in the same cycle. Its
       survival means no bench run pushes into bank 6's write buffer in
       that state

After release 1.0 the bench gained checks that catch 95 and 101, and 109
is still open (runs/mutants-survivors.rst). The design and the draw stay as
they are.

Not run
-------

- No capture cycle of scan, no ATPG, no dynamic IR and no metal-only fix.
