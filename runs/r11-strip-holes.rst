r11: strip holes one row high (trial, not kept)
===============================================

r11 tried the fix that r9 proposed for the northeast overflow: the holes that
flow/rows.tcl leaves in a strip blockage around each spare group covered the
group's own row only, not the whole height of the strip. It ran the working
tree of e1cdd34 with that change, 6 threads, from r8's
synthesized netlist through the first global route; the flow's incremental
route after it was stopped.

::

   [INFO FLW-0952] detailed placement: core_clk worst setup slack -0.011 ns
   [INFO FLW-0952] detailed placement: pcie_clk worst setup slack 0.002 ns
   [INFO RSZ-0032] Inserted 1515 hold buffers.
   [INFO FLW-0952] after the tree and repair: core_clk worst setup slack -0.056 ns
   [INFO FLW-0952] after the tree and repair: pcie_clk worst setup slack -0.003 ns

The place checks passed in all three modes, so the legalizer accepted the
narrower holes.

Overflow of the first global route, by region, against r10 (the same flow
without the change, 8 threads):

.. list-table::
   :header-rows: 1

   * - Region
     - r10
     - r11
   * - bank channels, west and east
     - 70, 7
     - 109, 14
   * - over the west banks (channel mouth)
     - 115
     - 1,756
   * - over the configuration and state SRAMs
     - 915
     - 1,264
   * - over the ring table and crossing SRAMs
     - 471
     - 44
   * - total
     - 1,579
     - 3,232

The change did what it was for: the northeast fell from 471 to 44. But the
placement moved elsewhere too, and the spill over the west banks at the mouth
of the upper west channel grew fifteenfold, so the total doubled. The two
runs differ in thread count as well, so the west figures are not the
change's alone. The change is not in the flow; the mouth of the west bank
channels and the configuration and state SRAMs are the places to fix first.
