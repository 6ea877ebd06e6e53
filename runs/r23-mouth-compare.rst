r23: channel buffers at their loads, MBIST compare flops at their SRAMs
=======================================================================

Two trials from r22's databases (make signoff of 18c7c97 in a clean clone),
4 threads, judged at global route. Neither changes r22.

Why
---

r21's routing misses sat at the mouth of the west upper bank channel, where
the channel buffers stood in a column (runs/r21-channels.rst). On r22's
detailed placement an openroad count in 50 um squares (cell density, signal
pins, channel buffers) shows the same stack at both upper mouths::

   west upper, x 750-800, y 800-850   density 0.74, 335 pins, 70 channel buffers
   west upper, x 750-800, y 850-900   density 0.67, 278 pins, 59 channel buffers
   east upper, x 1900-1950, y 800-850 density 0.77, 302 pins, 62 channel buffers

channel_buffers.tcl put every buffer of a channel at one point 15 um inside
its mouth and left the rest to legalization.

Sign-off's worst setup path in r21 (-2.395 ns) ended at the MBIST compare
flop of the low crossing SRAM. On r22's tree database every sticky fail flop
of the core-clock SRAMs stood beside the core MBIST controller, far from its
compare logic::

   u_xing_lo.a_fail_q        1726.6, 393.1 um   1,209.8 um off its macro
   u_state_sram.fail_q       1575.8, 306.2 um   1,757.0 um off its macro
   u_packet_buffer.bank[3].u_bank.fail_q        1,456.3 um off its macro

Both the fail bit and its clear join the flop to the controller, and the
global placer drew the flop there. Each compare path then crosses the die
between its last gate and the flop.

The changes
-----------

- flow/channel_buffers.tcl puts each buffer at the mean position of the pins
  that it drives, at least 10 um inside the channel. A pin counts as in a
  channel up to a micron outside it, so the SRAM pins on both edges of the
  channel are driven by the channel's buffer.
- flow/capture_place.tcl puts each wrapper's fail flop (fail_q, a_fail_q,
  b_fail_q) in the rows facing the pin edge, at the free place nearest the
  middle of its port's capture flops, and holds it FIRM through global
  placement like the capture flops; place_repair.tcl lets it go.

Results
-------

r23a has the channel buffers alone (from r22's global placement), r23b both
changes (from r22's macro placement, through the floorplan's rows again).

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23a
     - r23b
   * - Channel buffers
     - 576
     - 580
     - 602
   * - After the tree and repair, core / pcie (ns)
     - -0.018 / +0.021
     - -0.037 / +0.003
     - +0.012 / +0.167
   * - Global route overflow, first / after repair
     - 29 / 30
     - 25 / 29
     - 1 / 3
   * - Wire usage
     - 21.54%
     - 21.12%
     - 21.11%
   * - After repair at global route, core / pcie (ns)
     - -0.138 / -0.214
     - -0.109 / +0.013
     - -0.109 / -0.000
   * - Hold after repair (ns), hold buffers
     - -0.003, 673
     - -0.116, 56 (RSZ-0064)
     - +0.076, 334
   * - Antenna nets at global route
     - 402
     - 342
     - 284
   * - Worst tile at the west upper mouth (guide boxes per 30 um)
     - 874
     - 607
     - 576
   * - u_xing_lo.a_fail_q setup (placement estimate)
     - +1.870
     - not read
     - +4.252

The guide count is the number of global-route guide boxes on Metal2 to
Metal5 that touch a 30 um square, from route.guide. At the west upper mouth
r22 had 874 in its worst square and 605 to 714 beside it; r23b's worst in the
same window is 576, in the spine. check_floorplan passes on r23b's detailed
placement (capture flops within 32.1 um of their pins).

r23a's hold repair stopped at u_packet_buffer.bank[5].u_bank.dout_q[45]/SCD
(-0.116 ns, RSZ-0064) after 56 buffers; r23b's repair reached its margin. We
have not looked into r23a's stop, since r23b replaces it.

Detailed routing of r23b
------------------------

r23b's 5_1_grt.odb went on through ``make route`` (4 threads at the lowest
priority beside r22's routing and sign-off, 4 h 9 min), eleven iterations and
one antenna round as in the flow::

   iterations 0 to 10   50,238  23,960  20,826  1,605  537  308  130  82  58  16  5
   [INFO GRT-0015] Inserted 724 diodes.
   antenna round        15,695   1,480   1,172    248  105   88   27  27   7   7   7
   [INFO ANT-0002] Found 33 net violations.

.. list-table::
   :header-rows: 1

   * - Detailed routing
     - r21
     - r22
     - r23b
   * - After eleven iterations
     - 161
     - 29
     - 5
   * - After the antenna round
     - 579
     - 73
     - 7
   * - Antenna nets after the round
     - 30
     - 34
     - 33

r22 and r23b ran at different thread counts (10 and 4), so their router
figures are not an exact pair. Not run on r23b: the ECO, fill and sign-off.
