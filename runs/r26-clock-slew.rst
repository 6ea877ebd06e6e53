r26: clock slew and BIST drivers, tree step trials on r25's placement
=====================================================================

Teide-SGW's register clock pins must see at most 150 ps of slew at typ, and
every SRAM input must stay within its Liberty limit (0.476 ns at typ, 0.5952
at slow, 0.38 at fast). r22's sign-off missed both. We changed the tree step
(flow/cts_repair.tcl, with the new flow/bist_buffers.tcl) and ran it with
``make cts`` on 4 threads on a copy of r25's 3_place.odb. r25 is the full run
of 1750970, which already has 337f1ff, so r25's own 4_cts.odb is the
reference. Both trees were then measured at typ by an openroad script of our
own: the kit's typ Liberty and the SRAMs' typ views, func.sdc, placement
parasitics, and a first global route (no pin access, no repair) with its
parasitics. Sign-off extracts the routed layout, so the routed figures are
estimates.

Why
---

The same script read with sign-off's own SPEF on r22's final database gives
sign-off's figures exactly (330.81 ps, 26 register pins over 150 ps;
A_BIST_WEN of bank 0 at 0.969 ns). Apart from u_egress_reader.eg_data[35]
(164 ps, on a level-7 net 700 um long), every failing register pin hangs on a
tree net whose driver stands on the other side of an SRAM. Metal2 and Metal4
are blocked over an SRAM and Metal5 runs across it, so such a net goes round
the SRAM's end::

   clknet_leaf_547_core_clk_regs  buf_16 at (2287.7, 1283.3), north of the ring SRAM
     u_tlp_builder.open_slot[15]/CLK at (2296.3, 1192.3), south of it     252.6 ps
   clknet_7_4_0_core_clk_regs     buf_16 at (506.9, 776.7), north of bank 1
     u_packet_buffer.bank[1].u_bank.dout_q[35]/CLK at (472.8, 353.2)     258.5 ps

The placement estimate does not see the way round: on r22's tree database the
same script counts 7 pins over 150 ps instead of 26. 337f1ff moved the buffer
that its dummy load held 430 um off (u_packet_buffer.bank[4].tail), but the
crossings stay. On r25's tree 46 clock pins still have an SRAM between them
and their driver, and at the first global route 42 register pins read more
than 150 ps, the worst u_e2e_checker.older_q[174] at 628 ps (clknet_7_3_0,
driver south of the configuration SRAM, pin north of it).

The BIST inputs have a similar cause. Placement's fanout repair (2,034
buffers in 68 nets at r25's 3_4 step) drives the BIST pins of both banks of a
channel from one buffer, and it put many of them in another channel, behind
one or two banks (the write enable of banks 0 and 1 from (410.9, 782.5) um,
above bank 2). channel_buffers.tcl splits only nets that reach two channels
of one column, so these stay. In r25, 288 of the 337 macro BIST nets have
their driver more than 40 um from the pins (median 89 um, worst 649 um), and
at the first global route 108 BIST inputs exceed the typ limit, the worst
u_state_sram A_BIST_ADDR[5] at 2.014 ns.

The changes
-----------

- The tree step moves a clock buffer to its loads when an SRAM stands between
  it and one of the clock pins it drives, however near the two are, as well
  as when it stands more than 100 um from their box. Where the pins lie on
  both sides of an SRAM, the buffer goes with the larger group and each other
  group gets a copy of the buffer on the same input net, so those registers
  keep their level of the tree. Branch nets that drive only tree buffers are
  not split, since a copy would only move the crossing up one level. A pin on
  the far edge of its own SRAM counts as across it.
- The step logs the clock pins and tree buffers that an SRAM parts from
  their driver before and after (FLW-0964), and the worst register clock pin
  slew at the slow corner against TEIDE_CLOCK_SLEW (0.150 ns), with a warning
  for each pin over it (FLW-0967). On r22's extracted clock pins the slow
  corner reads 1.17 to 1.31 times the typ slew, so the target stands for 115
  to 128 ps at typ.
- flow/bist_buffers.tcl, sourced by the tree step ahead of legalization,
  gives each SRAM's BIST inputs a sg13g2_buf_2 of their own at the middle of
  the pins, in the row outside the pin edge, eight pins at most to a buffer.
  A net whose driver and other loads all lie within 40 um of the pins is
  left alone, and so are tied inputs and the BIST clock.

The clock target is not in the SDC. repair_design and repair_timing leave
clock nets alone, so a set_max_transition on the clock paths would only be
reported, and sign-off would hold it at every corner, where 0.150 ns at slow
is tighter than the typ limit of the specification. The tree builder's own
slew setting (configure_cts_characterization -max_slew) bounds its
characterization table, and like the placement estimate it does not see the
way round an SRAM.

Results
-------

r26a was the first trial, without the allowance for a pin on the far edge
of its own SRAM: u_xing_lo's A_CLK then read 395 ps at the first global
route. r26 is the trial with it. Both start from the same tree (72 clock pins
and 145 tree buffers across an SRAM before the moves).

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 (1750970)
     - r26
   * - Clock pins / tree buffers across an SRAM after the step
     - 46 / 63
     - 0 / 66
   * - Buffers moved (two passes), copies
     - 80, 0
     - 90, 6
   * - BIST buffers
     - 0
     - 309
   * - BIST drivers beyond 40 um of their pins, median, worst
     - 288, 89 um, 649 um
     - 1, 12.5 um, 40.2 um
   * - After the tree and repair, core / pcie setup (ns)
     - -0.025 / +0.175
     - -0.030 / +0.174
   * - Hold (fast), hold buffers
     - +0.080, 1,090
     - +0.080, 1,125
   * - Register clock slew, placement, typ: worst, pins over 150 ps
     - 144.2 ps, 0
     - 109.5 ps, 0
   * - The same at slow
     - 164.5 ps
     - 127.4 ps
   * - Register clock slew, first global route, typ: worst, pins over 150 ps
     - 628.0 ps, 42
     - 130.0 ps, 0
   * - Worst SRAM clock pin, first global route, typ
     - 495.9 ps (u_state_sram A_CLK)
     - under 120 ps
   * - Port registers off the mean, core / pcie, placement (ns): typ, slow, fast
     - 0.115 / 0.048, 0.167 / 0.060, 0.082 / 0.040
     - 0.117 / 0.066, 0.169 / 0.075, 0.084 / 0.058
   * - The same at the first global route, typ
     - 0.118 / 0.119
     - 0.117 / 0.240
   * - BIST inputs over the typ limit, worst: placement
     - 2, 0.489 ns
     - 0, 0.193 ns
   * - The same at the first global route
     - 108, 2.014 ns
     - 0, 0.267 ns
   * - Pins over slew / capacitance limits at the first global route, typ
     - 135 / 12
     - 23 / 14

The port registers are 131 of core_clk and 494 of pcie_clk, traced from the
ports through logic (sign-off counts 130 and 372, so the trace takes in a
few more); sign-off's window with macros is 0.5 ns. check_floorplan
passes on r26's tree database (capture flops within 32.1 um of their pins, as
in r25). The 23 slew misses left at the first global route are functional
inputs of the crossing SRAMs (20) and the ring SRAM (3), such as A_DIN,
A_WEN and A_MEN, up to 1.146 ns, behind buffers and hold cells 150 to 350 um
away, before the repair at global route.

On r22's tree database the new log lines fail as they should: FLW-0964
counts 55 clock pins across an SRAM, and FLW-0967 warns of 8 register clock
pins over 0.150 ns at slow, the worst u_packet_buffer.bank[4].tail at 0.370
ns.

Not run and open
----------------

Not run on r26: global_route.tcl with its repair, detailed routing, the ECO,
extraction and sign-off, so no figure here is sign-off's. The first global
route is our own, without pin access; the shift and mbist modes were not
timed. The slow-corner slew and capacitance misses of r22 (148 and 30 pins)
belong to the repair at global route and the ECO and were not treated here.

- pcie_clk's port skew at the first global route rose from 0.119 to 0.240
  ns. Its tree crosses u_xing_hi on branch nets (clknet_2_2_0 at x 2,424 um),
  and since that SRAM reaches the core's east edge the route goes round its
  west end, 440 um each way. Branch crossings (66 tree buffers) are left as
  they are.
- The SRAM clock pins hang on the macro tree, which clusters up to four
  sinks over up to 1,569 um (CTS-0029): u_xing_hi's A_CLK reads 237 ps at typ
  on placement parasitics, under its 0.476 ns limit but not under 150 ps.
- The rule for an SRAM in between uses the macros' boxes and assumes that
  only Metal5 crosses them. Copies raise the fanout of the parent net, and a
  copy is driven in series (one more level) where the parent already has
  eight loads.
- The nets that feed the BIST buffers still cross banks; one (place31895,
  A_BIST_ADDR[4] of the configuration and state SRAMs) reads 0.31 pF at typ
  at the first global route, for the repair at global route to take.
- The slew target rests on the slow-to-typ ratio of 29 clock pins of r22.
