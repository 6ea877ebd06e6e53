r42: r41's routed database through the electrical pass of 858630f
==================================================================

r42 took r41's build at its timing ECO's output, 5_4_eco.odb, and ran the
rest of ``make signoff`` on it from a checkout of 858630f: ``make
eco-electrical finish gds TEIDE_SIGNOFF_BUILD=1``, then ``make -k -j2
signoff-run signoff-scripts``. Between d5a628b and 858630f the RTL and every
flow stage before the electrical pass are unchanged. 30a400e adds the delay
cells of the electrical pass, and 858630f changes the testbench's
configuration frames only.

r42 is not signed off. Its sign-off run had not ended when the session
stopped, and the machine was then replaced, so its build folder, logs and
report.json are gone. The figures below were read from its logs while it
ran and are not kept anywhere else.

Electrical pass
---------------

r41 ended its three passes at fast hold -0.019 and -0.015 ns on
``u_buffer_manager.link_addr[8]`` and ``[5]`` to the link SRAM's address,
which ``repair_timing -hold`` left because they met on its estimates. The
pass of 30a400e reads every endpoint under 0.02 ns at any corner on the
extraction, and after the hold repair puts an sg13g2_dlygate4sd1_1 at the
driver of each one whose driver is unchanged and whose setup slack is at
least 1 ns.

.. list-table::
   :header-rows: 1

   * - Figure (ns, extracted)
     - before
     - after pass 1
     - after pass 2
   * - slow setup
     - -0.615
     - +0.213
     - not read
   * - slow hold
     - +0.064
     - +0.043
     - not read
   * - fast hold
     - -0.019
     - +0.031 (bank 3 A_DIN[24])
     - not read
   * - capacitance pins over their limit
     - 6
     - 2
     - 0

Pass 1 put three delay cells ahead of the link SRAM's A_ADDR[8] (hold
-0.019, setup 7.305 ns), A_ADDR[5] (-0.015, 7.283) and A_ADDR[3] (+0.019,
7.165), sized 6 drivers, added 7 diodes and routed 25 nets again, router 0.
Pass 2 sized 2 drivers and routed 4 nets, router 0. Pass 3 had nothing to
change. The flow's final report read static IR drop 1.28% on VDD and 1.03%
on VSS.

Sign-off
--------

These groups printed PASS before the session stopped: lock 2 of 2, design,
size, structure, crossings, equiv, antenna, bench, placement, grid,
coverage, parasitics, electrical 28 of 28, slack 57 of 57, corners, gatesim,
constrained, clocks 24 of 24, exceptions, sdc, power, macros, mutants 2 of
2, routing 6 of 6, lvs 13 of 13 and ir 2 of 2. drc and rtl had not ended,
and no verdict line was printed.

The own scripts passed on r42's build: check_floorplan (864 capture flops,
the farthest 30.8 um from its pin), SCAN PASS (seven core_clk chains of
1,413 and 1,412 flops, one pcie_clk chain of 1,193), RESET PASS, MBIST
PASS, DECAP_SPARES PASS, VIEWS PASS and ANTENNA_STRICT PASS.

r43 (runs/r43-signoff.rst) is ``make signoff`` of the head from a clean
clone, since r41's database is gone.
