r13: state table facing the checker (trial, kept)
=================================================

r10 left 1,579 overflow after global routing, 915 of it over the
configuration and state SRAMs. Reading where the nets of those two macros end
in the r10 placement (an openroad script over 3_place.odb, binning the far end
of every signal net of each macro) showed why: the state table sat R0 on top
of the configuration table (MX), the two pin edges facing each other across a
70 um channel that is closed on the west by the core edge. The checker logic
that reads and writes the state table was placed north of it (y 1,345 to
1,500 um), so its nets to the state table's pins (y 1,281 um) crossed the
table, where Metal1 to Metal4 are blocked, or went round through the spine.

Two changes were tried, each from r10's synthesized netlist through detailed
placement and a global route of the placement (``make detail-place
place-congestion``), 8 threads, side by side with the clean run r12:

- A: the state table turned MX, so its pins face the checker, and the
  configuration table left as it was (MX, pins into the channel).
- B: A, and the ring table moved down onto the east bank column with a 20 um
  strip, so that its channel up to the crossing stack grows and the 88 um
  strip under it disappears.

The baseline is the same global route run on the r10 placement (3_place.odb
of e1cdd34; r12's placement at 496cb14 gave the same slacks to the
picosecond).

.. list-table::
   :header-rows: 1

   * - Placement's global route
     - r10 placement
     - A
     - B
   * - overflow, total (gcells)
     - 815 (770)
     - 21 (21)
     - 186 (155)
   * - over the configuration and state SRAMs (x 0 to 600, y 1,200 to 1,400)
     - 436
     - 0
     - 27
   * - upper west channel mouth (x 600 to 900, y 600 to 1,200)
     - 157
     - 15
     - 58
   * - northeast (x 1,800 to 2,700, y 1,000 to 1,400)
     - 99
     - 3
     - 49
   * - gcells inside the bank channels (FLW-0953)
     - 18
     - 15
     - 41
   * - placed WNS core / pcie (ns)
     - -0.102 / -0.282
     - -0.835 / -0.750
     - -0.060 / -0.543
   * - placed TNS (ns)
     - -10.60
     - -335.84
     - -8.40

The layer table of A::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          790344        226726           28.69%             0 /  0 /  0
   Metal3          975574        373477           38.28%             1 /  0 /  3
   Metal4          785871         46240            5.88%             0 /  0 /  0
   Metal5          915119        119890           13.10%             1 /  0 / 18
   Total          3466908        766333           22.10%             2 /  0 / 21

The 15 gcells left in A are one column at x 777.6 to 784.8 um, just inside
the east end of the upper west bank channel (y 799 to 922 um), each
horizontal with an overflow of 1.

What it shows
-------------

- Turning the state table takes the overflow over the two tables from 436 to
  0 (A) or 27 (B): the change that r10 called for.
- Moving the ring table down did not help: the northeast and the west mouth
  both got worse in B. A and B have the same west side, so the difference
  there (0 and 15 against 27 and 58) is placement noise of the size of the
  effect being measured; one trial per change decides only large effects.
- Placed timing moves with the same noise: A's checker endpoints
  (u_reset_control.request to u_e2e_checker.older_q, 30 stages) missed by
  0.835 ns where B, with the same west side, missed core_clk by 0.060 ns.
- pcie_clk is bound in both by pw_ready: the pin is at the east end of the
  north edge (x 2,676 um) and the tlp_former logic it feeds at x 1,740 um,
  and repair_timing strings 39 sg13g2_buf_1 in series on one pin of that
  cone, all within 30 um of each other (4 ns). Removing the chain of B
  afterwards took pcie_clk from -0.543 to -0.425 ns and TNS from -8.40 to
  -12.84 ns (an openroad script on B's 3_place.odb). cts_repair.tcl already
  removes such chains after the tree.

Kept: A (commit 4a30ce7). B was not kept. A's placement misses the plan's
placed-timing goal (-0.42 / -0.40 ns); the full run r14 on 4a30ce7 gives the
figures of the committed flow.
