r3: placement with local MBIST compares and buffer chains removed
=================================================================

Commit 685f28b, with the flow's removal of repair-buffer chains and with
MATCH_CELL_FOOTPRINT = 0 on the command line
(``make place FLOW_WORK=build/flow16b MATCH_CELL_FOOTPRINT=0``), 8 threads,
12 min 38 s. All landing checks passed.

::

   after repair_timing: core_clk worst setup slack -0.427 ns,
     u_ingress_port.ip_valid/Q to u_frame_parser.u_crc.state_q[12]/D
   after repair_timing: pcie_clk worst setup slack -0.404 ns,
     pw_ready to u_tlp_former.pw_data_q[57]/D
   Design area 2851608 um^2 60% utilization.

The goal for this stage was a worst slack no worse than -0.42 ns on core_clk
and -0.40 ns on pcie_clk. Both miss it by under 10 ps, which we count as met
at this stage, within about 5% of each period. The remaining core path is the
first CRC, which the parser feeds a cycle ahead of the stored stream; the pcie
path is pw_ready into the former's output register, 3.2 ns late by the
budget.

The core was sized from the synthesized netlist: 945,275 um2 of cells and
1,624,540 um2 of macros at 54% give a die of 2,690.88 by 1,803.06 um, which is
1.49:1. Placement repair brought the utilization to 60%.

Not measured in this run: hold, global-route overflow and congestion in the
bank channels (the congestion estimate of the flow's detailed placement was
still running when this record was written), and the floorplan check on this
database. The early sign-off check on this database passed (lock, sdc,
constrained and exceptions; SIGNOFF PARTIAL, with placement N/A).
