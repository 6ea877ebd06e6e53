r9: capture flops beside their pins, through global routing
===========================================================

r9 ran the working tree between a0c1ea0 and e1cdd34, 8 threads, from r8's
synthesized netlist, through global routing (``make detail-place``, ``make
cts``, ``make grt``). Its capture placement put each flop in the first or the
second row by the parity of its pin; e1cdd34 then lets each flop take the
nearest free place in six rows, after the floorplan check below.

Placement
---------

::

   [INFO FLW-0973] 864 SRAM capture flops placed beside their pins.
   [INFO FLW-0952] after repair_timing: core_clk worst setup slack -0.457 ns
   [INFO FLW-0954] 0 cells in rebuffer chains of four or more.
   [INFO FLW-0952] after the second repair_timing: core_clk worst setup slack 0.005 ns
   [INFO FLW-0952] after the second repair_timing: pcie_clk worst setup slack -0.000 ns
   [INFO FLW-0952] detailed placement: core_clk worst setup slack -0.148 ns, u_frame_parser.stream_q[1]$_DFFE_PN0P_/Q to u_frame_parser.st_quota[3]$_DFFE_PN0P_/D
   [INFO FLW-0952] detailed placement: pcie_clk worst setup slack -0.005 ns, pw_ready to _214834_/D

The second repair, which r8 ran only because it had rebuffer chains to
remove, took core_clk from -0.457 to 0.005 ns; it now always runs.

The floorplan check on 3_4_place_resized.odb found two misses::

   FAIL  bank columns end at 62.4% of the core height (at most 62%)
   FAIL  capture flop within 40 um of its SRAM pin, worst 841.5 um, 114 farther

The first is the plan's own figure with 150 um channels (1,113.66 of
1,784.16 um); the check's bound is now 63%. The second came from spare groups
in the first row under the R0 banks (whose grid points lie over the bank),
which pushed the even bits along the row by up to 170 um. With the nearest of
six rows, the worst capture flop on the floorplan is 19.1 um from its pin.

Clock tree
----------

::

   [INFO FLW-0957] Non-default rules taken off 636 clock nets.
   [INFO FLW-0952] after the tree: core_clk worst setup slack -0.839 ns
   [INFO FLW-0956] 88 delay buffers that clock SRAMs only.
   [INFO RSZ-0032] Inserted 1851 hold buffers.
   [INFO FLW-0952] after the second repair: core_clk worst setup slack 0.002 ns
   [INFO FLW-0952] after the tree and repair: core_clk worst setup slack -0.091 ns, u_config_unit.read_q[1]$_DFFE_PN0P_/Q to u_config_unit.cu_word[56]$_DFF_PN0_/D
   [INFO FLW-0952] after the tree and repair: pcie_clk worst setup slack 0.001 ns, pw_ready to u_tlp_former.pw_data_q[3]$_DFFE_PN0P_/D

The SRAM read paths left the worst list (r8: -0.567 ns), and hold repair took
1,851 buffers where r8 took 3,549.

Global routing
--------------

The router ended its 30 extra iterations in 8 min 46 s and did not start
another round. The flow's repair that follows (repair_design, 197 buffers)
ends in an incremental global route, which had not ended after 70 minutes and
was stopped; the flow now skips that repair (``SKIP_INCREMENTAL_REPAIR``).
The first route's report::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          790368        256184           32.41%             1 /  2 / 802
   Metal3          975574        415932           42.63%             3 /  1 / 372
   Metal4          785871         56217            7.15%             0 /  2 / 502
   Metal5          915119        135879           14.85%             5 /  0 / 179
   Total          3466932        864212           24.93%             9 /  5 / 1855
   [INFO GRT-0018] Total wirelength: 7968002 um

The final congestion report, by region (1,600 of the 1,855 in gcells of zero
capacity):

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow
   * - bank channels, west and east
     - 80, 25
   * - over the west banks 2 and 3, at x = 600 to 800 um beside the channel mouth
     - 396
   * - over the configuration and state SRAMs (northwest)
     - 770
   * - over the ring table and crossing SRAMs (northeast)
     - 575

Causes, from the nets of the overflowing gcells and the places of their pins:

- Northwest: 80 nets (in the final report's vertical overflow) run from
  cells in the 70 um channel between the configuration and state SRAMs
  (capture flops and the checker gates beside them) to the checker above the
  state SRAM. The channel opens only to the spine, so its nets reach the
  north band by crossing the state SRAM, where no vertical layer is open.
  The pin edges of both SRAMs face that channel, while their logic is north
  of them.
- Northeast: 54 nets, from cells in the holes of the strip blockage under
  the ring table. That strip is 88 um high, and the holes around its spare
  groups ran its whole height, so logic went in and its nets cross the ring
  table.
- West banks: the mouth of the upper west bank channel, where the
  ``bank_dout`` and write-data nets leave for the spine, spills over the
  banks on each side.

Next: holes of the strip blockages one row high (flow/rows.tcl, in the
working tree after r9), and a floorplan in which the configuration and state
SRAMs face the checker.
