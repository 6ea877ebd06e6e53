r2: placement at 16 entries
===========================

Commit 4bea9cf, ``make place FLOW_WORK=build/flow16``, 8 threads, 14 min 48 s.
All landing checks of the placement passed (SDC read without warnings in
func, shift and mbist, check_setup clean, 14 macros legal, every supply pin
connected). Timing after placement repair did not meet the goal of -0.42 ns:

::

   after repair_timing: core_clk worst setup slack -1.040 ns,
     u_core_mbist.cmp_bit_q/Q to u_ring_sram.fail_q/D
   after repair_timing: pcie_clk worst setup slack -0.799 ns,
     pw_ready to u_tlp_former.pw_data_q[57]/D

Two causes were read from the paths.

The MBIST controller sits by the south test pins and broadcast its expected
bit to every macro's wrapper, where a 64-bit compare and an OR tree set the
sticky fail flag in the same cycle. To the ring SRAM at the northeast corner
that is about 2.5 mm of wire plus the compare: 8.87 ns of arrival, with a
``nand4_1`` driving 0.14 pF alone taking 2.2 ns. The fix is in the RTL: the
controller now sends the compare one cycle after the read and each wrapper
registers it, so the compare is local (commit 685f28b).

Every other path was a long string of ``sg13g2_buf_1`` fanout buffers, about
0.45 ns each, on high-fanout enables (``u_e2e_checker.decide_q``,
``u_config_unit.read_q``, ``u_egress_reader.queue_head``) and on pw_ready,
where repair had strung up to 42 buffers (about 4 ns) on one side path. The
flow's setup repair now removes chains of four or more repair buffers in
series and repairs once more (flow/rebuffer_chains.tcl). On this run's
database that alone moved pcie_clk from -0.970 to -0.149 ns and core_clk from
-1.054 to -0.951 ns. r3 also ran with MATCH_CELL_FOOTPRINT at 0. Every
``sg13g2_buf`` shares one footprint, so that setting cannot have blocked
buffer upsizing, and it was taken out of the flow again; the three changes of
r3 were not run one at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS core (ns)
     - WNS pcie (ns)
     - TNS (ns)
     - Violating endpoints
   * - r2
     - -1.040
     - -0.799
     - -732.9
     - 2,328
   * - r3
     - -0.427
     - -0.404
     - -106.4
     - 752
