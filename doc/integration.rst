Teide-SGW integration notes
===========================

Teide-SGW is delivered as one hard block, ``teide_sgw``, placed flat in IHP
SG13G2 with its fourteen SRAM macros inside. Its ports, formats and registers
are given in "Teide-SGW interface", and its floorplan, clocking and power grid
in "Teide-SGW design plan".

Views
-----

``make signoff`` builds the layout views from a clean checkout and the
installed tools. The LEF abstract and the Liberty timing model are not written
yet; they are listed here as what the block will deliver.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the filled layout, SRAM macros included
       (build/flow/results/ihp-sg13g2/teide_sgw/base/6_filled.gds)
   * - LEF
     - abstract with the north pins in order, the south test pins, the
       TopMetal1 supply pins and the routing blockage up to TopMetal1
   * - Liberty
     - timing model of the block at the slow and fast corners, functional mode
   * - netlist
     - final Verilog netlist with kit cells and macros
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - one file per mode: constraints/func.sdc, constraints/shift.sdc and
       constraints/mbist.sdc

The core is 2,673.60 by 1,784.16 um and the die 2,692.80 by 1,806.84 um, as
``flow/size_floorplan.tcl`` computed them from the synthesized netlist of the
frozen RTL.

Pins
----

All wide interfaces, both clocks and both resets are on the north edge, in the
order of flow/pin_order.txt, west to east. That order is provisional. It has to
match the host-interface block's port list, which the project does not hold,
and chip integration must confirm it against that list before the abstract is
used for abutment. A changed order is a change to flow/pin_order.txt only, and
the placed pins are checked against the file. The test and MBIST pins are on
the south edge.

Power
-----

The block's VDD and VSS pins are its vertical TopMetal1 straps. The block
draws nothing on TopMetal2, which belongs to the chip. The chip must feed each
rail at six taps, three in each of two rows at a quarter and three quarters of
the core height, at a sixth, a half and five sixths of the core width (about
x = 417, 1,251 and 2,085 um and y = 417 and 1,251 um from the core origin).
The block's IR limit, 1.6% of the supply at the workload's power, is measured
from these taps as sources. The chip's drop down to the taps adds to the
block's and must come out of the chip's share. The chip's TopMetal2 over the
block must keep 5 um between lines where one is wider than 5 um and they run
side by side for more than 50 um (TM2.bR).

Clocks and resets
-----------------

core_clk is 118 MHz (8.474 ns) and pcie_clk 125 MHz (8.0 ns) from the PCIe
controller. They are asynchronous to each other. Both clocks must run while
either reset is asserted, because each reset is asserted as well as released
through a synchronizer in its own domain.

A lone reset must be at least 8 cycles of its own clock long. For a joint reset
both pins must be low together for at least 8 cycles of each clock, which
clears everything, the crossing FIFO pointers included. Power-up must be a
joint reset, with both clocks running and stable before the pins rise. The
block leaves a joint reset about twenty core cycles after the later pin rises,
once its internal handshake completes. The host should wait for ``ing_tready``
rather than count cycles. What each reset alone keeps and clears is given in
"Teide-SGW interface", section Resets.

Start-up
--------

After a joint reset the host brings the block up as follows:

1. Send the first configuration frame (``ing_tuser[7]`` set) with Data ID
   0x0000_0000, the reset value of CONFIG_DATA_ID. Its record for target 4,
   register 0, sets CONFIG_DATA_ID to the chip's value, which the later
   configuration frames carry. Configuration frames advance their counter by
   1 to 15 from one frame to the next.
2. For each stream, write its stream configuration (target 1: Data ID,
   max_delta, timeout) and its ring (target 2: base, log2 of the size, write
   count 0). A frame holds up to eight records.
3. Enable each stream with its page quota (target 3). A ring may be written
   only while its stream is disabled and has no frame in flight.
4. Return credit on ``cr_`` equal to each ring's size in slots.
5. Start data traffic.

``vd_`` reports each frame, configuration frames included, with
CONFIG_APPLIED or CONFIG_REJECTED, and it is the only confirmation that a
configuration took effect. The chip should route it to whatever configures the
block. Quotas are chosen by the rule in "Teide-SGW design plan", section
Quotas.

After a lone core reset the stream configurations and rings are kept, but the
enables, quotas, credit counters and CONFIG_DATA_ID are cleared. The host
sends a configuration frame with Data ID 0 again, re-enables its streams and
then returns credit. Up to 16 frames already handed to the pcie side are still
written to the rings after the reset, the last possibly with code ABORTED, and
they drain within about 2.3 us while ``pw_ready`` is high. The host should
return, for each ring, only the slots that are free once they have arrived.
Credit accepted before ``cr_ready`` fell for the reset is discarded.

MBIST
-----

MBIST tests all fourteen macros and takes about 0.17 ms (an estimate). Both
clocks must run.

1. Stop traffic if the frames in flight matter, since MBIST discards them.
2. Raise ``mbist_start`` and keep it high. The block refuses ``ing_``,
   ``cr_`` and, after the current TLP, ``pw_``.
3. Wait for ``mbist_done``.
4. Read ``mbist_fail[15:0]``. All zeros is a pass, and each set bit names a
   failing macro port ("Teide-SGW interface", section MBIST).
5. Drop ``mbist_start``, after which ``mbist_done`` falls.
6. Apply a joint reset and bring the block up as after power-up. The ports stay
   refused until then.

Scan
----

Scan has eight chains, ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 are on
core_clk and chain 7 on pcie_clk. Hold ``test_mode`` high for the whole test
and ``mbist_start`` low, and raise ``scan_en`` to shift. Both clocks shift at
25 MHz, and the test pins are timed at half that period. In ``test_mode`` the
reset pins act on the flops directly, so they must be held high while
shifting. The chain lengths are recorded in runs/.
