Teide-SGW integration notes
===========================

Teide-SGW is delivered as one hard block, ``teide_sgw``, placed flat in IHP
SG13G2 with its fourteen SRAM macros inside. Its ports, formats and registers
are given in "Teide-SGW interface", and its floorplan, clocking and power grid
in "Teide-SGW design plan".

Views
-----

``make signoff`` builds the layout views from a clean checkout and the
installed tools. ``make views`` writes the LEF abstract and the Liberty timing
models from the final database (see Abstract views below).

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
       (build/flow/views/teide_sgw.lef)
   * - Liberty
     - timing model of the block at the slow, typical and fast corners,
       functional mode (build/flow/views/teide_sgw_CORNER.lib)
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

Abstract views
--------------

``make views`` runs flow/views.tcl in the flow's environment, one openroad
session per corner, on 6_final.odb of the results folder, and writes into
build/flow/views/:

- ``teide_sgw.lef``: ``write_abstract_lef -bloat_occupied_layers``. Macro
  ``teide_sgw``, CLASS BLOCK, 2,692.80 by 1,806.84 um (the die), 219 signal
  pins on Metal2 at the north and south edges and VDD and VSS as their
  TopMetal1 straps; one obstruction over the whole block on Metal1 to
  TopMetal1, so only TopMetal2 passes over it. No antenna figures.
- ``teide_sgw_slow_1p08V_125C.lib``, ``teide_sgw_typ_1p20V_25C.lib`` and
  ``teide_sgw_fast_1p32V_m40C.lib``: ``write_timing_model``, cell
  ``teide_sgw``, library ``teide_sgw_CORNER``. Each session loads one corner
  only, the kit's standard cells at that corner and the SRAM Liberty of the
  same corner (the SRAMs' cold corner is fast_1p32V_m55C). With several
  corners loaded every view would get the slow clock-to-output.
- ``teide_sgw_func_views.sdc``: the constraints the models were timed with.

Constraints: constraints/func.sdc, as sign-off reads it (``scan_en`` held at
0), with one change: the driving cell ``sg13g2_buf_4`` is set on
``[all_inputs -no_clocks]`` instead of ``[all_inputs]``, because
write_timing_model counts a clock port's driving cell into every arc (with
it, the typical model's clock-to-output came out 0.16 ns longer and its hold
0.19 ns larger). Clocks are propagated. The script stops if that line of func.sdc is not found once.

Parasitics: 6_final.spef, read at every corner. The flow writes one SPEF,
extracted by OpenRCX with the platform's rules, which hold a single nominal
model, so no corner has its own extraction. Sign-off scales the same
extraction's capacitance by 1.12 at slow and 0.88 at fast; the views do not,
so their wire delays are a little shorter than sign-off's at slow and a
little longer at fast. Drivers left unannotated drive
nothing (clock-tree dummy loads, spare cells, the unread ``ing_tuser[6]``).

What the models hold: setup and hold at each data input against its clock
(``ing_``, ``cr_``, ``pw_ready``), clock-to-output tables over load at each
data output (``vd_``, ``ing_tready``, ``cr_ready``, ``pw_``), setup arcs of the
reset pins, and the clock-tree latency of each clock port as minimum and
maximum clock-tree path arcs (core_clk 1.05 to 2.65 ns at typical, pcie_clk
0.25 to 1.03 ns). Mean clock-to-output of the data outputs at 1 fF: 2.05 ns
slow, 1.37 ns typical, 0.99 ns fast.

What they leave out:

- paths inside the block. A top timed with this Liberty sees only the port
  arcs; the block's own setup, hold and recovery misses (signoff/pending)
  and its clock crossings are not in it.
- characterization. The Liberty is a timing model of this one layout, taken
  by STA, not a characterization: input constraints are single values at
  the input slew that func.sdc's driving cell gives, clock-to-output varies
  with load only, and there is no power, leakage or noise data. VDD and VSS
  are written as plain input pins, without pg_pin groups.
- derates and clock uncertainty. write_timing_model sets func.sdc's 5%
  derates and its uncertainty aside (a model written with a 2.0 late derate
  and 1 ns of setup uncertainty came out the same byte for byte); the top
  applies its own.
- the clocks' drivers. The clock ports have no driving cell in these
  models, so the chip's clock source delay is the top's to add.
- the test modes. ``test_mode``, ``scan_en`` and ``mbist_start`` are held at
  0 and have no arcs; the scan and MBIST outputs carry functional-mode arcs
  only. Shift and MBIST timing stay with constraints/shift.sdc and
  constraints/mbist.sdc on the flat layout.

``make check-views`` (scripts/check_views.py) reads the LEF and each Liberty
against 6_final.def: size against the die, every port present with the same
direction, every data and reset port with its arcs to its clock, each model
at the corner its name claims, and clock-to-output falling from slow to
fast. ``make check-views-bad`` shows it failing on damaged copies (a LEF pin
removed, a wrong size, a flipped direction, an input's arcs moved to the
other clock, a truncated Liberty).

The run: ``make views`` and ``make check-views`` at the commit that added
them (branch ``views``), on the final database of run r10 (commit 976b638,
whose ports are those of this commit), three sessions of about 50 s each
with 2 threads: VIEWS PASS. That layout is not signed off (README, Status,
and signoff/pending): the views describe it as it is and must be written
again from the layout that is.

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
