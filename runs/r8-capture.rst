r8: clean make signoff on 150 um bank channels, stopped in global routing
==========================================================================

r8 was ``make signoff`` from a clean clone of commit a0c1ea0, 8 threads, in a
build folder of its own. Synthesis, floorplan and placement took 11 minutes,
the clock tree 15. Global routing was stopped after 32 minutes, in its second
round of extra iterations.

Floorplan and placement
-----------------------

The floorplan script placed the macros as doc/plan.rst now gives them (bank
channels of 152.64 um, strips of 20.34 um)::

   [INFO FLW-0915] 150 spare groups of 17 cells, pitch 178.24 x 178.416 um.
   [INFO FLW-0961] 302 nets reach more than one channel of a column, 609 channel buffers.
   [INFO FLW-0952] after the second repair_timing: core_clk worst setup slack 0.002 ns
   [INFO FLW-0952] after the second repair_timing: pcie_clk worst setup slack 0.010 ns
   [INFO FLW-0952] detailed placement: core_clk worst setup slack -0.023 ns, u_release_scoreboard.grant_stream[0]$_DFFE_PN0P_/Q to u_release_scoreboard.stream[53].pages_q[7]$_DFF_PN0_/D
   [INFO FLW-0952] detailed placement: pcie_clk worst setup slack -0.013 ns, pw_ready to u_tlp_former.pw_data_q[14]$_DFFE_PN0P_/D

The place checks passed in all three modes.

Clock tree
----------

::

   [INFO FLW-0952] after the tree: core_clk worst setup slack -0.724 ns, u_frame_parser.st_stream[0]$_DFFE_PN0P_/Q to u_release_scoreboard.stream[18].u_pages_gate.u_icg/GATE
   [INFO FLW-0956] 6 delay buffers in front of SRAM clock pins.
   [INFO RSZ-0032] Inserted 3549 hold buffers.
   [INFO FLW-0952] after the tree and repair: core_clk worst setup slack -0.567 ns, u_packet_buffer.bank[3].u_bank.u_macro/A_DOUT[1] to u_packet_buffer.bank[3].u_bank.dout_q[1]$_DFF_P_/D
   [INFO FLW-0952] after the tree and repair: pcie_clk worst setup slack 0.000 ns, pw_ready to u_tlp_former.pw_data_q[60]$_DFFE_PN0P_/D

The worst path, read with report_checks on 4_cts.odb (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Point
     - Time (ns)
   * - bank 3 A_CLK, after 9 shared delay buffers on the macro tree
     - 3.454
   * - A_DOUT[1] (read 6.885 ns)
     - 10.339
   * - dout_q[1]/D through a repair buffer driving 0.228 pF, slew 0.607 ns
     - 11.032
   * - dout_q[1]/CLK
     - 11.215
   * - required (uncertainty 0.250, setup 0.500 at that slew)
     - 10.465

Two causes, both in the flow. The capture flops were 1.1 to 1.6 mm from their
macro pins (bank 3 bit 1: pin at x = 31 um, flop at x = 1,669 um), pulled into
the spine by their loads, although the plan places each beside its pin. And the
SRAM clock arrived 0.71 ns after the flop clock, since cts_repair.tcl removed
only delay buffers that fed one SRAM pin, not the strings that two SRAMs
share.

Global routing
--------------

Overflow from the congestion reports of the first round (the platform's
derating, ``-allow_congestion``), counted by region of the floorplan:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Total
     - Bank channels (west, east)
     - Over the north macros (west, east)
     - Zero-capacity gcells
   * - 5
     - 2,140
     - 129, 102
     - 1,084, 793
     - 1,794
   * - 15
     - 1,245
     - 66, 49
     - 717, 407
     - 962

r7 had 23,785 on 73 um channels; the 150 um channels took the bank channels
from thousands to about a hundred. Most of what is left is vertical, over the
configuration, state and ring SRAMs, where no vertical layer is open. The nets
there are SRAM outputs (``u_state_sram.macro_dout[*]``, ``ring_dout[*]``) on
their way to the capture flops far away, the same fault as the read path.

After 30 extra iterations the router dropped the non-default rule of one clock
net (GRT-0273) and began 30 more; with 3,728 clock nets under the tree's
rules that could go on for hours, and the run was stopped.

Fixes
-----

- flow/capture_place.tcl places the 864 SRAM capture flops in the two rows
  nearest their macro's pin edge, each as near its pin as the row allows, FIRM
  through global placement; place_repair.tcl lets them go before
  legalization.
- cts_repair.tcl removes every delay buffer whose fan-out reaches SRAM clock
  pins only.
- cts_repair.tcl takes the non-default rules off the clock nets before
  global routing.

Not reached in r8: detailed routing, fill, GDS, the sign-off run and the
scripts on the final database.
