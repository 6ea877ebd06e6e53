r7: clock tree and global routing on 70 um bank channels
=========================================================

r7 took the flow past placement for the first time: strip blockages, channel
buffers and spare groups at the floorplan, the tree with cts_repair.tcl, and
global routing with a per-layer derating of 0.5, 0.3, 0.15 and 0.15 on Metal2
to Metal5. It ran from the working tree that became commits 50ebfc8 and
75b5f1f, 8 threads, in build/flow_r7. Its placement was mended once by hand:
the first strip blockages covered the spare groups in the strips (DPL-0004,
308 cells out of rows), and global_connect had skipped the spare gates marked
dont_touch. Both are fixed in the flow since.

Placement and clock tree
------------------------

::

   [INFO FLW-0961] 298 nets reach more than one channel of a column, 602 channel buffers.
   after repair_timing: core_clk worst setup slack -0.439 ns
   after repair_timing: pcie_clk worst setup slack -0.528 ns, pw_ready to _214856_/D
   after the tree: core_clk worst setup slack -1.461 ns
   after repair: core_clk worst setup slack -0.442 ns, bank[2].u_bank.u_macro/A_DOUT[1] to bank[2].u_bank.dout_q[1]
   after the second repair: core_clk -0.231 ns, pcie_clk 0.004 ns
   after the tree and repair: core_clk -0.726 ns, u_frame_parser.st_valid to stream[58].pages_q[1]
   hold repair: 1,190 buffers, worst hold slack 0.080 ns at the 0.08 ns margin

The read path of bank 2 set the worst slack after repair. An SRAM read takes
6.813 ns from A_CLK to A_DOUT at the slow corner, and the tree builder had put
nine delay buffers (0.9 ns) in front of that macro's clock pin to balance it
to the registers. cts_repair.tcl now removes delay buffers that feed only an
SRAM clock pin before repair (11 in r7), which clocks the SRAMs ahead of their
capture registers. The final legalization left -0.726 ns on the fan-out of
``u_frame_parser.st_valid`` to the 64 stream counters, which repair had held
to -0.231 ns before it.

Global routing
--------------

The router had not removed the overflow after two rounds of 30 extra
iterations, and the run was stopped. The report of the 25th iteration:

.. list-table::
   :header-rows: 1

   * - Gcells
     - Overflow
   * - zero vertical capacity, over the macros
     - 14,175
   * - zero horizontal capacity, over the macros
     - 7,118
   * - horizontal, with capacity
     - 2,190
   * - vertical, with capacity
     - 302
   * - total (14,033 gcells)
     - 23,785

r5 had 15,268. The nets that overflow over bank 7 have both ends inside the
channel below it (for example a channel buffer at x = 2,020 um driving write
buffers at x = 2,526 um), and the worst spot is just inside the pin edge of
bank 1. The channels are full horizontally and the router spills over the
banks, where Metal5 is open but no vertical layer reaches it. A count on the
tree database gave 391 nets crossing the spine end of the channel under
bank 1, and 1,990 nets with every pin inside it. The channel is 73 um high,
about 350 Metal3 and Metal5 tracks, so the 174 nets that the plan counted
were far too few, and the derating of 0.3 on Metal3 only made it worse.

Fix
---

The bank channels are now 150 um and the pinless strips 20 um
(flow/macro_place.tcl), and global routing keeps the platform's derating of
0.05. Routing goes on with overflow left (``-allow_congestion``) so that a
run reaches the end. The channel buffers stay, since the nets they split still
reach two channels of a column.

Not checked in r7: detailed routing and everything after it, hold at the fast
corner after routing.
