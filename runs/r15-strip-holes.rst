r15: one-row strip holes with the turned state table (stopped, not kept)
=======================================================================

r14's global route left 595 overflow, and half of it (311) sat over the ring
table in the northeast, mostly vertical: nets of logic placed in the 88 um
strip under the table, through the holes that flow/rows.tcl leaves around
each spare group, crossing the table to the builder above it. r11 had cut the
same region from 471 to 44 with holes one row high, but its total doubled
through a spill over the west banks, which the r11 record put down partly to
its different thread count. r15 repeated the change on the turned state table
(e05f9c7, a clean clone, 8 threads, the same as r14) to settle that.

Placement and the tree came out better than r14, but global routing did not:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (4a30ce7)
     - r15 (e05f9c7)
   * - placed WNS core / pcie (ns)
     - -0.835 / -0.750
     - -0.062 / -0.062
   * - after the tree and repair, core / pcie (ns)
     - -0.460 / -0.624
     - -0.167 / -0.161
   * - hold buffers
     - 1,833
     - 1,904
   * - overflow over the west banks (x 0 to 900, y 400 to 1,200 um)
     - 142
     - 2,435
   * - overflow over and beside the configuration and state tables (x 0 to 900, y 1,200 to 1,400 um)
     - 120
     - 335
   * - overflow in the northeast (x 1,800 to 2,700, y 1,000 to 1,600 um)
     - 311
     - 25
   * - total overflow
     - 595
     - 2,815

The nets most often named in r15's overflowing gcells are bank read data
(``bank_dout``, 708 times), channel buffers (281) and the checker's
``older_q`` (167). With the same thread count the spill is the change's own,
as it was in r11. How narrower holes in the northeast strip move the bank
logic of the west was not found; the placement picture of r15 was not drawn.

r15 was stopped when global routing ended, and the change was reverted
(18016b0). The northeast is still the largest overflow of the kept flow.
