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

Detailed routing started at about 20:01 and had not ended when this record
was written. The ECO, the electrical pass, the GDS and sign-off have not run,
so r38 gives no routed or signed-off figure.
