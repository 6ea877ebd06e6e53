r38: layout of the mended RTL with the configuration channel blockage
=====================================================================

r38 is ``make signoff`` from a clean clone of 894c8ad, the mended RTL of
runs/defects-1.0.rst with the soft placement blockage over the configuration
channel that r37 lacked (runs/r37-grt.rst), at the pinned thread counts (eight,
ten for the router and the ECO). The commits after 894c8ad change the
testbench, documents and records only, so they do not change the layout.

.. list-table::
   :header-rows: 1

   * - Step
     - r38 (894c8ad)
     - r37 (cc4e3cb)
     - r36 (1784e26)
   * - placement, after repair
     - +0.045 / +0.617 ns
     - +0.100 / +0.861 ns
     - +0.125 / +0.853 ns
   * - detailed placement
     - +0.016 / +0.569 ns
     - -0.019 / +0.880 ns
     - +0.112 / +1.059 ns
   * - tree and repair
     - +0.094 / +0.196 ns
     - +0.206 / +0.674 ns
     - +0.217 / +0.610 ns
   * - global route, before repair
     - -2.676 / +0.083 ns
     - -4.103 / -1.619 ns
     - -2.902 / -1.740 ns
   * - after design repair
     - -0.510 / +0.083 ns
     - -0.777 / -1.310 ns
     - -0.201 / +0.587 ns
   * - after repair and antenna diodes, and the second repair
     - -0.286 / +0.252 ns, then -0.175 / +0.252 ns
     - -0.599 / +0.209 ns, then stopped (GRT-0232)
     - +0.206 / +0.587 ns
   * - overflow at every global route
     - 0
     - 61
     - 0

The configuration channel's blockage (FLW 916, x 9.60 to 794.08 um, y 1,209.70
to 1,281.42 um) cleared the overflow. Setup at global route is still short of
r36's. The worst core path after the second repair runs from the builder's
``run`` flop to its crossing write data (``u_tlp_builder.run`` to
``xa_din_q[55]``), logic that the mends do not touch. After design repair it
was ``u_reset_control.request`` to the checker's frame slots, through
``core_warn_n`` and the checker's configuration-write ready. The request flop
now also drives the synchronous clear of the configuration unit's record ring,
which the mends keep through a lone core reset.

Routing, ECO and sign-off
-------------------------

Detailed routing reached 0 violations in its first round; the antenna rounds
took 41 and then 2 nets, router 0 after each (21:13). The ECO, on extracted
parasitics::

   before the ECO: slow setup worst 0.122 ns, 0 endpoints failing
   before the ECO: slow hold worst -0.201 ns, 4 endpoints failing (scan shift into bank write buffers)
   before the ECO: fast hold worst -0.013 ns, 2 endpoints failing
   before the ECO: 5 slew and 5 capacitance violations
   ECO: 101 cells added (9 sg13g2_dlygate4sd3_1, 89 sg13g2_buf_2, 3 sg13g2_buf_4), 763 removed, 8 resized
   ECO route: 0 violations left.
   after the ECO: slow setup worst 0.176 ns, slow hold worst 0.001 ns, fast hold worst 0.010 ns
   after the ECO: 2 slew and 7 capacitance violations

The electrical pass sized 7 drivers and put two sg13g2_buf_4 on the A_MEN
pins of the crossing SRAMs (0.6054 ns against 0.5952), and routed 19 nets
again. The GDS was filled at 22:48, and ``make signoff``'s sign-off started
on it. When this record was written it had printed these groups (the rest
had not ended)::

   PASS  design, size, structure, antenna, placement, equiv, bench 16 of 16,
         grid, coverage, parasitics, slack 57 of 57, corners, exceptions,
         constrained, gatesim, sdc, macros, power, mutants, routing,
         lvs 13 of 13, ir 2 of 2
   FAIL  crossings    6 of 8 items passed
   FAIL  electrical   25 of 28 items passed
   FAIL  clocks       17 of 24 items passed

The misses, each to be mended before r38's layout can be signed off:

- crossings: ``u_credit_crossing.write_count[3]`` and ``read_count[3]`` now
  reach the synchronizers, because synthesis shares the top bit of each
  binary count with its Gray code, as it does for the builder's and former's
  counts. The [[crossing]] entry of signoff/teide_sgw.toml names those for
  the builder and the former but not for the credit FIFO.
- electrical: bank 5's slot 1 clock gate output (``u_slot1_gate.u_icg/GCLK``)
  drives 322.2 fF against 300 at slow, in every mode. The electrical pass
  does not treat clock-gate outputs.
- clocks: port skew 1.1661 ns at slow and 0.67175 ns at typ (at most 0.5) on
  two scan port registers, worst ``u_packet_buffer.bank[4].slot0_data[35]``
  (the flop behind ``scan_in[6]``), whose clock comes through bank 4's slot 0
  gate, and clock slew 157.65 ps at typ (at most 150) on
  ``u_buffer_manager.link_write_next[4]``.

The views passed check_views. The strict antenna check
(check_antenna_strict) then failed with 12 markers, all of one gate,
``fanout36190/A``, at a cumulative ratio of 200.07 against 200 on Metal2
with no diode. The make was stopped before drc and the rtl proof had ended.
Nothing of r38 is a signed-off figure. r39 (runs/r39-eco.rst) mends the four
misses on r38's database from its timing ECO on.
