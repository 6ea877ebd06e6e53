r21: bank channels of 130 and 170 um with a soft placement blockage, make signoff from a clean clone
====================================================================================================

Why
---

On r20's global route (8846c69 on r19's placement) the overflow and the
detailed router's violations sat at the spine end of the channel between
the upper two banks of each column. An openroad script on r20's
5_1_grt.odb counted, for each bank channel, the cells in it and the nets
that leave it (``ana2/chan.tcl`` and ``chan2.tcl`` in the build folder, not
committed):

.. list-table::
   :header-rows: 1

   * - Channel (r20)
     - Cells
     - Cell density
     - Nets that leave it
   * - west, lower pair (y 225 to 378 um)
     - 2,720
     - 0.47
     - 308
   * - west, upper pair (y 781 to 934 um)
     - 3,730
     - 0.64
     - 617 (402 driven from inside)
   * - east, lower pair
     - 2,669
     - 0.46
     - 337
   * - east, upper pair
     - 3,960
     - 0.63
     - 549

An SRAM blocks Metal2 to Metal4, so a net leaves a bank channel only at its
mouth on Metal3 or Metal5: 21 routing cells of 26 horizontal tracks for a
150 um channel, about 546 tracks, against 617 nets in the west upper
channel. Of r19's 3,242 router violations after the fifth iteration, 2,717
lay at x 600 to 900, y 750 to 900 um, the mouth of that channel, and 283 at
the mouth of the east one (5_route_drc.rpt-5.rpt of r19). Of r20's 455
overflow, 326 were in routing cells of zero capacity over the banks beside
it: routes that the router, with the mouth full, took across a bank.

The upper pair faces the middle of the spine, and timing-driven placement
(54c8f9f) drew spine logic into its channel.

The change (c630a50, 6d24c85)
-----------------------------

- The two pairs of a column share the 300 um of channel as 130 and 170 um
  (133.74 and 171.54 um on the row grid), so the column still ends at 62.4%
  of the core height (``bank_channels``, flow/macro_place.tcl).
- A soft placement blockage over each bank channel with a maximum density of
  75% (``TEIDE_BANK_CHANNEL_DENSITY``, flow/rows.tcl). The global placer
  turns a quarter of its sites into fixed dummies (GPL-0009: 57,644 dummy
  instances against 874); the legalizer skips a soft blockage.
- The strip blockages of rows.tcl ran across the spine: their holes were
  made around every spare group at the strip's height, and the pieces between
  them reached the other column. Bands of 20 um were blocked across the spine
  at y 11 to 34, 550 to 570 and, under the link table, 1,125 to 1,145 um,
  where the link table's capture flops stood. Holes now come from the
  column's own spare groups only.
- capture_keep.tcl after detailed placement puts a capture flop that ended
  more than 30 um from its pin back at the free place nearest its pin.

Trial (4 threads, synthesis of c7156ae, with the old strips)
------------------------------------------------------------

Placement, tree, and one global route with an STA and no repair
(trial_grt.tcl in the build folder)::

   [INFO GPL-0009] Dummy instances:                 57644
   [INFO FLW-0952] detailed placement: core_clk worst setup slack -0.049 ns
   [INFO FLW-0952] detailed placement: pcie_clk worst setup slack 0.193 ns
   [INFO FLW-0952] after the tree and repair: core_clk worst setup slack 0.028 ns
   [INFO FLW-0952] after the tree and repair: pcie_clk worst setup slack 0.173 ns
   Total          3470889        759348           21.88%             5 /  0 / 31
   [INFO FLW-0952] trial at global route: core_clk worst setup slack -1.089 ns
   [INFO FLW-0952] trial at global route: pcie_clk worst setup slack -0.971 ns
   worst slack min -0.574
   tns max -178.79

The 31 overflow sat beside the configuration table (11) and the ring table
(20), none in a bank channel. check_floorplan on its detailed placement
failed on two capture flops (u_link_sram A_DOUT[24] 47.0 um, u_xing_hi
B_DOUT[31] 40.1 um; limit 40), which led to the strip and capture fixes.

The run r21
-----------

``make signoff`` in a clean clone of 6d24c85, 8 threads, 10 for detailed
routing, beside r20's detailed routing (which was set to the lowest priority
once r21 reached it).

Placement::

   [INFO FLW-0975] 6 capture flops moved back beside their pins, 0 left where they are.
   [INFO FLW-0952] detailed placement: core_clk worst setup slack 0.184 ns
   [INFO FLW-0952] detailed placement: pcie_clk worst setup slack -0.006 ns
   [INFO FLW-0952] after the tree and repair: core_clk worst setup slack -0.023 ns
   [INFO FLW-0952] after the tree and repair: pcie_clk worst setup slack 0.030 ns

Global route and its repair (flow/global_route.tcl)::

   Total          3470889        743921           21.43%             5 /  3 / 33
   [INFO FLW-0952] at global route: core_clk worst setup slack -2.079 ns, u_reset_control.request$_DFF_P_/Q to u_tlp_builder.xa_din_q[51]$_DFFE_PN0P_/D
   [INFO FLW-0952] at global route: pcie_clk worst setup slack -0.775 ns, pw_ready to _214850_/D
   [INFO FLW-0952] after design repair at global route: core_clk worst setup slack -1.868 ns
   [INFO RSZ-0046] Found 349 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   Took 463 seconds: repair_timing ... -hold -verbose
   Total          3470889        746292           21.50%             4 /  2 / 31
   [INFO FLW-0952] after repair at global route: core_clk worst setup slack -0.026 ns
   [INFO FLW-0952] after repair at global route: pcie_clk worst setup slack 0.002 ns
   worst slack min -0.076

All 31 to 33 overflow lie at x 1,900 to 2,000 um, y 1,200 to 1,400 um, the
west end of the channel between the ring table and the low crossing SRAM;
none is in a bank channel. The hold step took 8 minutes (r19: 57, r20: 37),
and the worst hold left is at a pcie_clk scan input (_214962_/SCD).

Detailed routing
----------------

Ten threads, eleven iterations (0 to 10), one antenna round; 3 h 3 min
(5_2_route, with r20's routing beside it for the first hour)::

   iterations 0 to 10   52,825  25,891  22,631  1,894  718  581  524  399  194  184  161
   [INFO GRT-0015] Inserted 689 diodes.
   antenna round        14,848   2,580   2,083  1,087  889  868  854  819  815  791  579
   [INFO ANT-0002] Found 30 net violations.

r19 had 2,844 after its seventh iteration and r20 2,456 after its eighth.
The antenna round's diodes and reroute left more than the router had before
it (579 against 161). 569 of the 579 lie in one 100 um square, x 700 to
800, y 800 to 900 um: the mouth of the west upper bank channel, where the
global route now has no overflow. An openroad count on 6_final.odb (cells
other than fill and decap, in 100 um squares)::

   x 700-800, y 800-900 (west upper mouth)   386 cells, density 0.64, 1,047 signal pins, 145 channel buffers
   x 800-900, y 800-900 (spine beside it)    375 cells, density 0.74, 1,194 signal pins
   x 700-800, y 250-350 (west lower mouth)   336 cells, density 0.50,   779 signal pins, 144 channel buffers
   x 1800-1900, y 800-900 (east upper mouth) 402 cells, density 0.72, 1,227 signal pins,  17 channel buffers

The channel buffers of the west column (flow/channel_buffers.tcl, one per
net that reaches both channels of a column) stand in a column at the mouth
of each west channel, and beside the upper one the scoreboard's stream
registers and their clock gates fill the spine at density 0.74. The nets
with most violations are channel buffer nets (channel_net_202: 50,
channel_net_545: 34). Not yet tried: spreading the channel buffers back
from the mouth, and a density limit on the spine beside it.

Finish and GDS: 6_1_fill 23 s, 6_report 405 s, then the GDS and the Activ
and GatPoly fill; make signoff's sign-off targets started at 14:50, 3 h 47
min after the clone.
