r18: repair at global route on r14's global route, routed (stopped)
===================================================================

r18 took r14's globally routed database (4a30ce7) and ran the repair that
a3d0afa adds to flow/global_route.tcl, as a separate openroad script
(4 threads) that loaded 5_1_grt.odb instead of routing globally first, then
``make route finish gds`` of a3d0afa (decap before routing, ten router
threads) and the sign-off targets.

Repair (slow corner for setup, fast for hold, global-route parasitics)::

   at global route                 core -4.576 ns  pcie -2.481 ns
   design repair                   113 slew, 26 capacitance, 1 fanout misses found;
                                   150 buffers in 134 nets, 28 cells resized
   setup repair (335 s)            133 buffers in, 38 out, 513 cells resized, 134 pin swaps;
                                   2,757 failing endpoints to 1,124
   hold repair (380 s)             7 buffers; stopped at -0.699 ns (RSZ-0064)
   after the repair                core -0.667 ns  pcie -0.956 ns  TNS -280.33 ns  hold -0.654 ns
   slew, capacitance, fanout       287 pins before, 21 after (report_check_types)

These figures are of that script, and they are optimistic: a global route
loaded from the database is not in the router's grid, so the script's
incremental routes ran over a grid that held only the nets they rerouted
(the router's own report: demand 28,412 after the design repair and 160,304
after the hold repair, of 3,466,908; r19, whose repair runs in the session of
its full global route as the committed step does, reports 799,248). The 6,912
rerouted nets were laid out as if the die were empty.

Detailed routing showed it. Violations after each iteration, against r14 on
the same placement without the repair::

   r14   75,823   39,784   34,198    4,843    2,559
   r18  105,077   61,463   52,618   17,684   (fifth iteration not ended)

r18 was stopped in the fifth iteration (08:16), with no routed database. The
worst hold path of its repaired global route (an openroad script) was
u_config_unit.g_entry[6].entry_value_q[12] to u_config_unit.cu_word[12],
-0.569 ns at fast: the clock of cu_word came through clkbuf_7_10_0, whose net
held 0.504 pF and reached clkbuf_leaf_140 0.83 ns late, and the path had
0.085 ns of setup slack, so delay cells could not mend it. The cause is the
same as r19's (runs/r19-timing-driven.rst): tree buffers whose nets go round
an SRAM.

What stands: the repair belongs in the session of the full global route,
which the committed flow/global_route.tcl does; r19 runs it so.
