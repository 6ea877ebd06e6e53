r6: placement of the current RTL with the committed flow
========================================================

Commit 0a87121 (constant-select slot stores, kept MBIST compare registers,
the platform's MATCH_CELL_FOOTPRINT of 1), ``make place
FLOW_WORK=build/flow_r4``, 8 threads, 21 min 49 s. All landing checks passed
in func, shift and mbist.

::

   after repair_timing: core_clk worst setup slack -0.738 ns,
     u_reset_control.request/Q to u_tlp_builder.ring_addr_q[1]/D
   [INFO FLW-0954] 18 cells in rebuffer chains of four or more.
   after the second repair_timing: core_clk worst setup slack -0.033 ns,
     u_frame_parser.u_crc.state_q[25]/Q to u_frame_parser.u_crc.out_crc_q[10]/D
   after the second repair_timing: pcie_clk worst setup slack -0.243 ns,
     pw_ready to u_tlp_former.pw_frame_end_q/D
   Design area 2854699 um^2 60% utilization.

Both clocks are well inside the goal for this stage (-0.42 ns on core_clk,
-0.40 ns on pcie_clk). The first repair left chains of repair buffers, which
the flow removes before repairing again. The kept compare registers no longer
show among the worst paths. The netlist has 55,761 logic cells (119,102 with
ABC's buffers), 994 more than r3; the kept registers account for only a few of
them, and the rest was not traced.

The CI run r4, on commit 82da02b with MATCH_CELL_FOOTPRINT at 0, reached
-0.331 and -0.334 ns after its first repair and found no buffer chains, so it
never repaired again. The two settings were not compared on one netlist.

Not measured in this run: hold, congestion (see r5), the floorplan check.
