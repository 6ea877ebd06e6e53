r40 and r41: layout of the configuration-verdict mend
=====================================================

Both are ``make signoff`` from a clean clone at the pinned thread counts.
Neither is signed off.

r40 (3cb2631) stopped at global route. The incremental route after the
antenna diodes left 3 overflowing edges at the left mouth of the channel
between the ring SRAM's pin edge and the low crossing SRAM (x 1,987 to
1,994 um, y 1,274 to 1,353 um), and the last route, without
``-allow_congestion``, ended with GRT-0232. d5a628b puts the soft blockage
of the configuration channel over the ring channel as well (FLW-0916,
1,898.40 1,277.74 2,682.88 1,349.46, 75% of its sites).

.. list-table::
   :header-rows: 1

   * - Step (core / pcie WNS)
     - r41 (d5a628b)
     - r40 (3cb2631)
     - r38 (894c8ad)
   * - placement, after repair
     - +0.104 / +0.957 ns
     - +0.067 / +0.799 ns
     - +0.045 / +0.617 ns
   * - detailed placement
     - +0.071 / +0.882 ns
     - +0.068 / +0.724 ns
     - +0.016 / +0.569 ns
   * - tree and repair
     - +0.067 / +0.847 ns
     - +0.148 / +0.679 ns
     - +0.094 / +0.196 ns
   * - after the second repair at global route
     - +0.225 / +0.560 ns
     - stopped, GRT-0232
     - -0.175 / +0.252 ns
   * - overflow at every global route
     - 0
     - 3 after the antenna diodes
     - 0

r41's detailed route reached 0 violations (17:57), and the ECO ended at
18:30. Its report after the ECO read slow setup -0.615 ns on
``u_core_mbist.bist_addr_q[1]`` to bank 1's ``A_BIST_ADDR[1]`` (3 endpoints,
+0.134 before it), after the legalizer had moved that flop 365.9 um when it
was sized up and the ECO put it back (FLW-0995). The electrical pass's
extraction after its second pass read +0.174 ns on the same path and slow
hold +0.043 ns. Fast hold stayed at -0.019 ns on two ends,
``u_buffer_manager.link_addr[8]`` and ``[5]`` to the link SRAM's address,
which neither the ECO's hold repair nor the electrical pass cleared. The
pass added 7 diodes in its first round and nothing in its third.

r41's ``make signoff`` then went on through fill and GDS into the sign-off
run, which stopped unfinished when its session ended (``make: ***
[Makefile:55: signoff] Killed``). Of the groups that had ended by then, slack
failed, at fast in all three modes::

   fail hold/func/fast_1p32V_m40C: -0.019001 ns (at least 0), u_buffer_manager.link_addr[8]$_DFFE_PN0P_/Q to u_link_sram.u_macro/A_ADDR[8]; 2 of 24449 endpoints miss, by 0.03422 ns in all

and lock, design, size, structure, antenna, placement, bench, crossings,
equiv, grid, parasitics, electrical, corners, coverage, exceptions,
constrained, clocks, sdc, gatesim, power and macros passed. drc, lvs,
routing, ir, mutants and rtl had not ended. r42 (runs/r42-eco.rst) took
r41's database at its timing ECO.
