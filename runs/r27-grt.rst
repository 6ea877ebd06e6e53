r27: the closure's changes through global route
===============================================

r27 takes every change of this round to global route in a sign-off build
(``make detail-place cts grt TEIDE_SIGNOFF_BUILD=1``, eight threads): the
registered pw_ready and the output stage of the tlp former (0c8954a), the
clock tree's moves across SRAMs and the BIST buffers (4d64caa), the setup
margin of 0.2 ns (21a6f18), and, from the clock tree on, the antenna diodes
at global route (f602432). Synthesis to the clock tree ran at 21a6f18, the
global route at f602432, whose changes after 21a6f18 touch only that step.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Step
     - r27
     - r25
   * - detailed placement, setup core / pcie (ns)
     - -0.023 / +0.343
     - -0.013 / +0.346
   * - after the tree and repair (ns)
     - +0.171 / +0.270
     - +0.004 / +0.175
   * - first global route: overflow, setup core / pcie (ns)
     - 17, -1.627 / -0.981
     - 0, -0.858 / -1.105
   * - after design repair
     - 19, -0.758 / -0.981
     - 1, -0.858 / -1.105
   * - after repair and antenna diodes
     - 21, -0.134 / -0.510
     - 1, -0.348 / +0.082 (no diodes)
   * - antenna nets on the global route before the diodes
     - 312
     - not counted
   * - diodes at global route
     - 3,810 (2,270 within 5 um of their gate)
     - none

The step's last incremental route, which a sign-off build runs without
-allow_congestion, found the overflow left and stopped the build, as it
should, so no 5_1_grt.odb was written (2 h 16 min from synthesis)::

   [INFO RSZ-0040] Inserted 31 buffers.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   make: *** [flow/flow.mk:79: grt] Error 2

Cause of the overflow
---------------------

Every overflowing gcell lies in one column, x 1,987.2 to 1,994.4 um, y 1,267
to 1,361 um, horizontal, 16 of the first route's 17 on Metal5. It is the only
exit of the 71 um channel between the ring SRAM and the low crossing SRAM,
which is closed at the east by the core edge. The ring SRAM's pins face into
it, the low crossing SRAM's face the other way. Counted on the tree
databases, 330 nets must leave the channel in r27 against 288 in r25, and 41
cells in the channel have both their input and their output net leaving it
(r25: 23). They are cells whose loads stand behind the low crossing SRAM:

- 9 placement buffers (place30234 to place30247) in the channel, each
  driving one A_DIN pin of the low crossing SRAM, whose pins lie 150 to 200
  um north across the macro. The router goes round the macro's west end,
  1.2 to 1.4 mm a net.
- 9 BIST repair buffers of the placement, six of which drive only the new
  BIST buffers of the two crossing SRAMs on the far side.
- 12 hold cells of the repair after the tree (r25: 8) that drive crossing
  SRAM pins north of the low crossing SRAM.
- 8 clock buffers that the tree step moved into the channel.

The placer and the repairs estimate these wires as straight lines across the
macro. The tree step already moves a clock buffer to the side of its loads
when an SRAM stands between them; the same test is needed for signal
buffers and hold cells after the placement repair and after the tree's
repair, and for the drivers of the nets that feed the BIST buffers.

The pcie path
-------------

The worst pcie_clk path now starts at the new pw_ready register
(u_tlp_former.pw_ready_q). On the tree database it reads +0.270 ns at
placement parasitics, so no repair touched it, and -0.981 ns at the first
global route. pw_ready_q stands 18 um under the north edge at x 2,361 um,
315 um west of its pin, and the take logic that it feeds 600 um further west.
The path then runs through a nor2_1 that drives the descriptor FIFO's enable
(1.51 ns at a 1.79 ns slew) and an enable buffer chain south of the high
crossing SRAM into descriptor flops north of it (u_tlp_former.descriptor_slot0),
about 1.4 mm once routed round the macro. The fixes are the same side test
for the enable tree, a stronger driver there, and a pw_ready pin beside
pw_valid in flow/pin_order.txt.

Not run
-------

The analysis read the tree database and the global route's log; the global
route's database was not written. Detailed routing, the ECO and sign-off were not run
on r27.
