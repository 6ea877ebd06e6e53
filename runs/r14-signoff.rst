r14: make signoff from a clean clone with the state table turned
================================================================

r14 is ``make signoff`` from a clean clone of 4a30ce7, which turns the state
table to face the checker (runs/r13-state-flip.rst) and gives detailed routing
eleven iterations and one antenna round. It ran with 8 threads beside r12 and
r15. It went from synthesis through eleven router iterations without a stop,
and then failed in the antenna round, so it wrote no routed database and
reached neither the GDS nor sign-off.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - r10 (old floorplan)
     - r14
   * - placement, WNS core / pcie (ns)
     - slow, placement parasitics
     - -0.102 / -0.282
     - -0.835 / -0.750
   * - after the tree and repair (ns)
     - slow, placement parasitics
     - -0.491 / -0.546
     - -0.460 / -0.624
   * - hold buffers
     -
     - 1,901
     - 1,833
   * - global route
     - overflow (in the bank channels)
     - 1,579 (77)
     - 595 (69)
   * - detailed route
     - violations after each iteration
     - 79,784, 40,631, 36,392, 5,807 (stopped after 4)
     - 75,823, 39,784, 34,198, 4,843, 2,559, 2,076, 1,330, 1,195, 1,152, 1,094, 851
   * - detailed route
     - time
     - 1 h 20 min
     - 2 h 27 min for the eleven iterations (8,850 s)

Global routing by region (300 x 200 um bins of congestion.rpt)::

   over the west banks (x 0-900, y 400-1200)         r10  637   r14  142
   over and beside the tables (x 0-900, y 1200-1400) r10  464   r14  120
   northeast, over the ring table (x 1800-2700)      r10  471   r14  311
   rest                                              r10    7   r14   22

The state table turned took most of the overflow out of the northwest. The
northeast, where the nets of logic in the strip under the ring table cross the
table vertically, is now the largest region; the one-row holes that fix it
spill over the west banks (r11, r15), so it stays open.

The antenna round
-----------------

After the eleventh iteration the flow's antenna round found 389 antenna
violations on the routed wires (the global route had left 432 nets over the
ratio), put in diodes, and legalized them::

   [INFO GRT-0012] Found 389 antenna violations.
   [INFO DPL-0034] Detailed placement failed on the following 869 instances:
   [ERROR DPL-0036] Detailed placement failed.
   Error: detail_route.tcl, 71 DPL-0036

Decap had gone into every free site before detailed routing (flow/decap.tcl
as PRE_DETAIL_ROUTE_TCL, with one- and two-site fill in the gaps), so no
diode found a site near its pin. The routed database is written only at the
end of the step, so the 2.5 hours of routing were lost. fbd4423 moves decap
to the fill step after routing (FILL_CELLS), which leaves the free sites to
the antenna diodes and the ECO, and still puts decap in the sites left free
after routing.

A check of the change on r10's routed database (5_2_route.odb of 976b638,
an openroad script, 2 threads): with decap and fill taken out, the antenna
repair found 407 violations, put in 904 diodes, and detailed placement
legalized them all; the fill step then placed 110,972 decap cells among
150,027 fill instances. Routing after the diodes and the decap fraction were
not measured there.

r14's build folder was resumed from its global route (5_1_grt.odb) with
fbd4423 at 03:39 as r16; it had not ended when this was written.

What it shows
-------------

- The turned state table took the overflow after the tree from 1,579 to 595
  and detailed routing from 5,807 violations after four iterations to 851
  after eleven; 69 overflow is still in the bank channels (r10: 77).
- The northeast over the ring table is now the largest overflow (311).
- Placement timing of the kept flow misses the plan's goal: -0.835 / -0.750
  ns against -0.42 / -0.40. After the tree and repair it was -0.460 /
  -0.624 ns, and the global route estimate -4.576 ns setup and -0.889 ns
  hold.
- Nothing of sign-off was run on r14.
