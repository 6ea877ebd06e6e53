r37: first layout of the mended RTL, stopped at global route
============================================================

r37 is ``make signoff`` from clean clones of the RTL mends of
runs/defects-1.0.rst, at the pinned thread counts, with the build folder
empty at each start. It was started twice and reached no routed database.

First start, 652a34f
--------------------

Placement repair ended with ``RSZ-0062`` (unable to repair all setup
violations), and the flow's report after it read::

   without the SRAM delay buffers: core_clk worst setup slack -1.142 ns,
   u_frame_parser.st_first$_DFF_PN0_/Q to u_release_scoreboard.stream[46].pages_q[7]$_DFF_PN0_/D

The first version of the scoreboard's page return worked out the return from
the beat count in the cycle of the last beat and let the admission decide, for
a one-beat frame, whether a return was due, so the admission, the beat count
and the return arithmetic lay in one path into every stream's page count.
We stopped the run during the tree. cc4e3cb works the return out a beat ahead
and makes a one-beat frame's reserve and return one constant, which takes the
admission out of the arithmetic again (the same path as release 1.0's).

Second start, cc4e3cb
---------------------

.. list-table::
   :header-rows: 1

   * - Step
     - r37 (cc4e3cb)
     - r36 (1784e26)
   * - placement, after repair
     - +0.100 / +0.861 ns
     - +0.125 / +0.853 ns
   * - detailed placement
     - -0.019 ns core (``u_reset_control.request`` to a ``cu_quota`` enable)
     - +0.112 / +1.059 ns
   * - tree and repair
     - +0.206 / +0.674 ns
     - +0.217 / +0.610 ns
   * - global route, before repair
     - -4.103 / -1.619 ns
     - -2.902 / -1.740 ns
   * - after design repair
     - -0.777 / -1.310 ns
     - -0.201 / +0.587 ns
   * - after repair and antenna diodes
     - -0.599 / +0.209 ns (bank 5 write buffer to its macro)
     - +0.206 / +0.587 ns
   * - overflow
     - 61 edges, 5 / 3 at most
     - 0

The overflow lay at the mouth of the channel between the configuration SRAM's
pin edge (y 1,209.70 um) and the state SRAM, at x 763 to 785 um and y 1,188 to
1,300 um, where the configuration unit's ring-record bus and the checker's
frame slots leave the channel. The rerun of the global route after the
antenna diodes then stopped the run::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The bank channels have a soft placement blockage at 75% of their sites; this
channel had none. 894c8ad adds one at the same density (flow/rows.tcl, FLW
916), and r38 starts from it.

A probe on r37's tree database (global route in a session of its own, four
threads, not committed) looked at the worst setup path at global route. It is
a data path, not the clock: two placement buffers (sg13g2_buf_2) drive 0.67 pF
and an a21oi_1 0.43 pF, with slews of 1.7 and 5.5 ns, on long global routes
into bank 5's write buffer. Design repair at global route takes most of it
back (-0.777 ns). On placement parasitics the same path had 3.457 ns to spare.
