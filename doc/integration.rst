Teide-SGW integration notes
===========================

Teide-SGW is delivered as one hard block, ``teide_sgw``, placed flat in IHP
SG13G2 with its fourteen SRAM macros inside. Its ports, formats and registers
are given in "Teide-SGW interface", and its floorplan, clocking and power grid
in "Teide-SGW design plan". The views handed over, how each is built and the
corners and modes that each holds are given under Views. Release 1.0 is signed
off by r36, ``make signoff`` of 1784e26 from a clean clone (SIGNOFF PASS). The
RTL after it mends four defects of release 1.0; its layout is signed off by
r39 (SIGNOFF PASS), r38's routed database of 894c8ad through the electrical
pass and sign-off of eb106a5. What is open or not run is listed under Open
items.

Views
-----

``make signoff`` builds the layout from a clean checkout and then the views,
with ``make views``, from the final database (6_final.odb and 6_filled.gds of
build/flow/results/ihp-sg13g2/teide_sgw/base/). They are written to
build/flow/views/ and none of them is committed. Each openroad session loads
one corner, or the slow and the fast one for an SDC, on four threads.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is built
   * - GDS
     - teide_sgw.gds
     - a copy of 6_filled.gds, the filled layout with the SRAM macros, which
       sign-off reads
   * - SPEF
     - teide_sgw_CORNER.spef
     - flow/extract_spef.tcl on 6_final.odb, the extraction that sign-off
       uses, with the capacitance as extracted at typical and scaled by 1.12
       at slow and by 0.88 at fast
   * - Liberty
     - teide_sgw_CORNER.lib
     - write_timing_model in a session of its own for each corner, with that
       corner's SPEF, from constraints/func.sdc without the driving cell on
       the clock ports (flow/views.tcl)
   * - LEF
     - teide_sgw.lef
     - write_abstract_lef -bloat_occupied_layers, then the antenna figures
       of each signal pin (flow/views_layout.tcl)
   * - netlist
     - teide_sgw.v, teide_sgw_pg.v
     - write_verilog, and write_verilog -include_pwr_gnd. Both leave out the
       fill, decap and antenna diode cells, as 6_final.v does
   * - SDC
     - teide_sgw_func.sdc, teide_sgw_shift.sdc, teide_sgw_mbist.sdc
     - constraints/MODE.sdc read on 6_final.odb with the clock tree built,
       written by write_sdc with the port delays as numbers
       (flow/views_sdc.tcl)

CORNER is slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C. The Liberty
models read the SRAMs' fast_1p32V_m55C views at the fast corner, which is the
SRAMs' cold corner.

OpenROAD's abstract carries no antenna figures, so flow/views_layout.tcl adds
them from the database. Each signal pin gets the gate and diffusion areas of
the cell pins on its net (ANTENNAGATEAREA, ANTENNADIFFAREA) and the area of
the net's wires inside the block on each layer (ANTENNAPARTIALMETALAREA). The
gate and diffusion areas are given without a layer, so they count on every
layer, even where a pin reaches its gate only through a higher layer.

In the committed SDC the port budgets count from the mean clock arrival at
the registers through at_mean_arrival, which gives each delay a
``-reference_pin`` on a register clock pin inside the block. write_sdc keeps
those pins, so flow/views_sdc.tcl writes each port delay against the clock
port instead. The mean arrival is added to an input delay and taken from an
output delay, at the slow corner for ``-max`` and at the fast corner for
``-min``, where setup and hold bind. On r22's final database the arrivals
were the same in all three modes:

.. list-table::
   :header-rows: 1

   * - Clock
     - slow_1p08V_125C (ns)
     - fast_1p32V_m40C (ns)
   * - core_clk
     - 2.936
     - 1.274
   * - pcie_clk
     - 1.570
     - 0.668

These arrivals include the delay of the driving cell that the SDC sets on the
clock ports (0.37 ns for core_clk and 0.35 ns for pcie_clk at slow), which
the Liberty models leave out. A file of plain numbers holds one arrival per
clock, so at the other corner each delay is off by the spread of its clock's
arrivals (1.66 ns for core_clk). Setup must be timed at slow and hold at fast
with these files. For example, on r22 the inputs' worst hold slack read
-1.153 ns at slow with teide_sgw_func.sdc, which is not a real miss. At the corners that bind, the
worst slacks of the port paths on r22 were:

.. list-table::
   :header-rows: 1

   * - Check
     - teide_sgw_func.sdc (ns)
     - constraints/func.sdc (ns)
   * - input setup, slow
     - -0.036
     - -0.137
   * - input hold, fast
     - 0.142
     - 0.060
   * - output setup, slow
     - 1.539
     - 1.713
   * - output hold, fast
     - 0.048
     - 0.127

The two differ because sign-off counts a ``-max`` delay from the reference
register's late arrival and a ``-min`` delay from its early arrival, each
with the 5% derate, where the views count from the mean.

``make check-views`` (scripts/check_views.py) holds the views to 6_final.def
and to each other, and ``make check-views-bad`` shows it failing on a damaged
copy of each view.

The core is 2,673.60 by 1,784.16 um and the die 2,692.80 by 1,806.84 um.
``flow/size_floorplan.tcl`` derived them from the synthesized netlist of the
frozen RTL at a starting utilization of 54%, and they are fixed in
flow/config.mk since then.

Timing models
-------------

The Liberty models are timing models of this one layout, taken by STA with
write_timing_model. The clock ports carry no driving cell in the constraints
they are written from, because write_timing_model would count it into every
arc (with it, the typical model's clock-to-output came out 0.16 ns longer and
its hold 0.19 ns larger on r10). Clocks are propagated.

What the models hold: setup and hold at each data input against its clock
(``ing_``, ``cr_``, ``pw_ready``), clock-to-output tables over load at each
data output (``vd_``, ``ing_tready``, ``cr_ready``, ``pw_``), setup arcs of the
reset pins, and the clock-tree latency of each clock port as minimum and
maximum clock-tree path arcs (core_clk 1.05 to 2.65 ns at typical, pcie_clk
0.25 to 1.03 ns on r10's views). Mean clock-to-output of the data outputs at 1 fF: 2.05 ns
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

Pins
----

Every signal pin is a 0.30 by 1.00 um rectangle on Metal2 at the die edge. The
wide interfaces, both clocks and both resets take the north edge, 183 pins
spread over the core width at about 14.6 um on the Metal2 track grid. The 36
test and MBIST pins sit on the south edge at a 20 um pitch, centred under the
spine, from x = 996.48 to 1,696.32 um. Inside the block signals are routed on
Metal2 to Metal5, and the LEF abstract blocks Metal1 to TopMetal1 over the
whole die, so only TopMetal2 crosses the block. The positions below are pin
centres in the LEF abstract of r22, west to east, with every bus in ascending
bit order.

.. list-table:: North pins
   :header-rows: 1

   * - Pins
     - Count
     - Clock
     - x (um)
   * - ``ing_tdata[63:0]``, ``ing_tkeep[7:0]``, ``ing_tuser[7:0]``,
       ``ing_tlast``, ``ing_tvalid``, ``ing_tready``
     - 83
     - core_clk
     - 16.80 to 1,214.88
   * - ``core_rst_n``, ``core_clk``
     - 2
     -
     - 1,229.76 and 1,244.16
   * - ``vd_valid``, ``vd_stream[5:0]``, ``vd_code[3:0]``
     - 11
     - core_clk
     - 1,258.56 to 1,404.96
   * - ``pcie_clk``, ``pcie_rst_n``
     - 2
     -
     - 1,419.36 and 1,434.24
   * - ``cr_valid``, ``cr_stream[5:0]``, ``cr_count[7:0]``, ``cr_ready``
     - 16
     - pcie_clk
     - 1,448.64 to 1,668.00
   * - ``pw_valid``, ``pw_ready``, ``pw_sop``, ``pw_eop``, ``pw_empty``,
       ``pw_data[63:0]``
     - 69
     - pcie_clk
     - 1,682.40 to 2,676.00

The north order is provisional. It has to follow the port order of the
host-interface block, which is frozen from the previous zonal controller, and
that block's port list is not among the project's documents. Before tapeout
the integrator confirms the order against that list. ``flow/pin_order.txt``
is the one file to change: ``flow/place_pins.tcl`` places the north pins from
it at the floorplan, and ``make check-floorplan`` fails when the placed order
differs from it (its bad case swaps two pins). Because the pins are placed at
the floorplan, a new order needs a new layout run.

``ing_tuser[6]`` is read by nothing, as the interface specifies. It may be
tied or driven.

Port timing
-----------

Every output comes straight from a flop. Every input goes into flops
through at most its own handshake's qualification, that is valid and the
block's registered ready into the capture enables and the next ready
(``ing_tvalid`` and ``ing_tlast`` into ``ing_tready``'s register, ``cr_valid``
into the credit FIFO's fill count and ``cr_ready``'s register), and
``pw_ready`` goes into one flop alone. The budgets below are the
specification's, set in each mode's SDC (constraints/func.sdc, shift.sdc and
mbist.sdc).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ing_tdata``, ``ing_tkeep``, ``ing_tuser``, ``ing_tlast``, ``ing_tvalid``
     - core_clk
     - 3.4 ns
     -
   * - ``ing_tready``, ``vd_valid``, ``vd_stream``, ``vd_code``
     - core_clk
     -
     - 3.2 ns
   * - ``cr_valid``, ``cr_stream``, ``cr_count``, ``pw_ready``
     - pcie_clk
     - 3.2 ns
     -
   * - ``cr_ready``, ``pw_data``, ``pw_sop``, ``pw_eop``, ``pw_empty``,
       ``pw_valid``
     - pcie_clk
     -
     - 3.2 ns
   * - ``mbist_start``, ``scan_in[6:0]``
     - core_clk
     - half the period
     -
   * - ``test_mode``, ``scan_en``
     - core_clk and pcie_clk
     - half the period
     -
   * - ``scan_in[7]``
     - pcie_clk
     - half the period
     -
   * - ``mbist_done``, ``mbist_fail[15:0]``, ``scan_out[6:0]``
     - core_clk
     -
     - half the period
   * - ``scan_out[7]``
     - pcie_clk
     -
     - half the period
   * - ``core_rst_n``, ``pcie_rst_n``
     - core_clk and pcie_clk
     - 3.2 ns, and every path from the pin bounded to 8.0 ns
     -

Half the period is 4.24 ns on core_clk and 4.0 ns on pcie_clk in the
functional and MBIST modes, and 20 ns in scan shift. Every minimum delay is
0 ns. Inputs are driven by ``sg13g2_buf_4`` and every output is loaded with
15 fF. The resets are constants in scan shift.

Each budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The SDC takes as reference the register
clock pin whose arrival is nearest that mean at every corner. In r22's
sign-off the mean arrival was:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - core_clk
     - 2.94
     - 1.86
     - 1.28
   * - pcie_clk
     - 1.57
     - 0.99
     - 0.67

For example, at the slow corner an ingress input must be at its pin
2.94 + 3.4 = 6.34 ns after the core_clk edge at the block's pin, and a
posted-write output is at its pin by 1.57 + 8.0 - 3.2 = 6.37 ns after the
pcie_clk edge. The 3.2 ns on the credit and posted-write side are short
because the neighbour abuts the north edge. Since the budgets count from the
block's mean arrival, the top's clock tree should clock the neighbour's port
registers at about that arrival, or the difference comes out of the budgets.
In r34's sign-off the port registers' clock arrival lay within 0.197 ns of
the mean on core_clk and 0.178 ns on pcie_clk at the slow corner (sign-off's
window is 0.5 ns), and every port path met its budget. r22's one port miss,
``pw_ready`` into ``u_tlp_former.pw_data_q`` (-0.582 ns), is gone since
``pw_ready`` goes straight into a flop (0c8954a).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional and MBIST
     - Scan shift
     - Drives
   * - ``core_clk``
     - 118 MHz (8.474 ns)
     - 25 MHz (40 ns)
     - everything except the pcie domain, and port A of all fourteen SRAMs
   * - ``pcie_clk``
     - 125 MHz (8.0 ns), from the PCIe controller
     - 25 MHz (40 ns)
     - the TLP former, the credit port, port B of the two crossing SRAMs, the
       pcie MBIST controller and the synchronizers of core-side signals

The two clocks are asynchronous, and the block's timing assumes no phase or
frequency relation between them. The timing of the block assumes a setup uncertainty of
250 ps on core_clk and 240 ps on pcie_clk, a hold uncertainty of 50 ps and 5%
OCV.

Both resets are active low and asynchronous to both clocks. Each pin is
synchronized in its own domain for assertion as well as release, so both
clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clock ratio for which it holds
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - ``pcie_clk`` period at most the ``core_clk`` period (8.0 and 8.474 ns
       here), since the pcie side's view of the reset takes four ``pcie_clk``
       cycles inside the last four ``core_clk`` cycles
   * - ``pcie_rst_n`` alone
     - 8 ``pcie_clk`` cycles
     - any
   * - joint reset
     - both pins low together for 8 cycles of each clock
     - any

Only a joint reset clears the crossing FIFO pointers, and power-up must be one,
with both clocks running and stable before the pins rise. After a joint reset
the core domain leaves reset about 20 ``core_clk`` cycles after the later pin
rises, once its handshake with the pcie side is done, so the host waits for
``ing_tready`` rather than counting cycles. What each reset alone clears and
keeps is given in "Teide-SGW interface", section Resets.

The testbench's ``reset_core``, ``reset_pcie`` and ``reset_joint`` runs reset
in mid-traffic, lone resets at 8 cycles among them, and the joint run includes
the shortest overlap that still counts as joint. They pass on the RTL in r22's
sign-off (bench, 15 of 15). The four-state reset simulation holds both pins low
for 8 ``core_clk`` cycles and found every control output known on the RTL and
on r22's synthesized netlist (RESET PASS).

Clock-domain crossings
----------------------

Frames cross from core_clk to pcie_clk in the two 256x32 two-port SRAMs, which
the builder writes on port A and the TLP former reads on port B. A word is read
only after the Gray count of its piece has crossed. Credits cross the other way
in an eight-entry flop FIFO, whose entries are read only once the synchronized
write pointer shows them written. Everything else that crosses is a Gray count
or a level held long enough for a two-flop ``sync_cell``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Kind
   * - ``commit_gray[8:0]``, TLP pieces committed
     - core to pcie
     - Gray count
   * - ``sent_gray[4:0]``, frames sent in full
     - pcie to core
     - Gray count
   * - credit FIFO write and read pointers, 4 bits each
     - pcie to core, core to pcie
     - Gray counts
   * - credit FIFO entries
     - pcie to core
     - read once the write pointer shows them
   * - joint-reset request and acknowledge, the core domain's reset state
     - both ways
     - levels
   * - MBIST start and refuse
     - core to pcie
     - levels
   * - MBIST done, the two fail bits of port B, the TLP former's idle state
     - pcie to core
     - levels
   * - ``core_rst_n``, ``pcie_rst_n``
     - pin to each domain
     - asynchronous pins, each through its own domain's synchronizer, the pcie
       pin also through one in the core domain for the joint reset

The SDC bounds every path between the clocks to 8.0 ns without clock latency
and sets no hold check between them, since hold has no meaning between
asynchronous clocks. The bound keeps the bits of one Gray step within one
period of the faster clock. In r22's sign-off the crossing check found 282
crossings, all under an entry of ``signoff/teide_sgw.toml``: 31 through
synchronizers, 248 from the credit FIFO entries and 3 from the reset pins
(crossings, 8 of 8). That check judges structure only, so Gray coding and the
stability of the data are left to the testbench, and it does not see into the
two-port SRAMs. The paths are all inside the block and the Liberty models carry
none of them, so the top needs no exception for them. The units behind each
crossing are described in "Units and their interfaces".

Power
-----

The block's VDD and VSS pins are its vertical TopMetal1 straps, 37 of each,
2.2 um wide at a 75.6 um pitch, with each VSS strap 4.4 um west of a VDD strap.
They run the full height of the core (VDD from y = 11.12 to 1,795.72 um in
r22's LEF). Under them the block grid has the Metal1 rails, Metal4 and Metal5
straps and a Metal5 mesh over each SRAM. The block draws nothing on TopMetal2,
which is the chip's.

The chip feeds each rail through six TopMetal2 taps, three in each of two rows
at a quarter and three quarters of the core height, at a sixth, a half and five
sixths of the core width. Those fractions fall at x = 455.20, 1,346.40 and
2,237.60 um and y = 457.38 and 1,349.46 um in die coordinates, and each tap
lands on the nearest TopMetal1 strap of its rail. The points below are the
sources of the IR analysis, written into ``signoff/teide_sgw.toml`` by
``scripts/power_sources.tcl``, which gives the same points on r22's final
database.

.. list-table:: Taps, die coordinates
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
   * - VDD
     - 481.20, 1,312.80 and 2,220.00
     - 457.38 and 1,349.46
   * - VSS
     - 476.80, 1,384.00 and 2,215.60
     - 457.38 and 1,349.46

The chip connects its TopMetal2 to the straps at these twelve points. Other or
fewer points change the block's drop, which then has to be analysed again.

The specification allows a static drop of 2% per rail at 1.25 times the power
of the workload run. Static drop scales with current, so sign-off measures at
the workload's power against 1.6%. r22's sign-off, with the twelve taps as
ideal sources and 126.51 mW from the workload run (functional mode, typical
corner), gave:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - At the workload's power
     - Scaled to 1.25 times
     - Worst point
   * - VDD
     - 15.2 mV
     - 1.27%
     - 1.59%
     - ``clkbuf_5_24_0_pcie_clk_regs`` at (1,994.64, 1,708.05) um
   * - VSS
     - 14.1 mV
     - 1.18%
     - 1.47%
     - ``clkbuf_leaf_69_pcie_clk_regs`` at (2,001.84, 1,704.39) um

The scaled column is computed, not a run. The chip's own drop from its supply
down to the taps is not in these figures and adds to them. If the 2% is to hold
from the chip's supply, the chip's share at 1.25 times the workload's power is
0.41% on VDD and 0.53% on VSS.

On r31's layout the same analysis gave 1.2837% on VDD (15.4 mV at
``clkbuf_leaf_49_pcie_clk_regs``) and 1.175% on VSS (14.1 mV), which scale to
1.60% and 1.47% at 1.25 times. The chip's share on VDD is then 0.40%. On
r33's layout it gave 1.27% on VDD (15.2 mV) and 1.16% on VSS (14.0 mV),
1.59% and 1.45% at 1.25 times, and on r34's (r33's with the electrical
pass) 1.2664% on VDD (15.2 mV) and 1.1643% on VSS (14 mV).

The chip's TopMetal2 straps over the block must keep the kit's TM2.bR rule,
which asks for 5 um between two lines where one is wider than 5 um and they
run side by side for more than 50 um. ``scripts/check_tm2.py`` measures it on
a flattened GDS and can be run on the chip's (``make check-tm2
TM2_GDS=chip.gds TM2_TOP=chip_top``). On r22's filled GDS it passes with no
TopMetal2 drawn, and its bad case fails on a pair of wide lines 4 um apart.

TopMetal2 density (TM2.c, TM2.d) and TopMetal2 fill over the block are the
chip's. The block alone reads 0% TopMetal2, so TM2.c fails on the block's GDS
(r22). The block fills Activ, GatPoly and Metal1 to TopMetal1 itself. Since
ab1b9f7 the fill step also stops without a GDS when one of the kit's density
limits on those layers is missed, which no full run has gone through yet (see
Open items).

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
3. Enable each stream with its page quota (target 3).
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
they drain within about 2.3 us after the core reset ends while ``pw_ready``
is high. The host returns,
for each ring, only the slots that are free once they have arrived. Credit
accepted before the reset is discarded.

MBIST
-----

MBIST tests all fourteen macros through their BIST ports with March C- and
reports one fail bit per macro port.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Use
   * - ``mbist_start``
     - in
     - A level. A rising edge starts the run. Low in functional use.
   * - ``mbist_done``
     - out
     - High once both MBIST controllers have finished, until ``mbist_start``
       falls.
   * - ``mbist_fail[15:0]``
     - out
     - One bit per macro port, valid while ``mbist_done`` is high. The bits
       are listed in "Teide-SGW interface", section MBIST.

Both clocks must run, with ``test_mode`` and ``scan_en`` low. MBIST is timed
at the functional rates of the clocks.

1. Stop traffic if the frames in flight matter, since MBIST discards them.
2. Raise ``mbist_start`` and keep it high. The block refuses ``ing_``,
   ``cr_`` and, after the current TLP, ``pw_``.
3. Wait for ``mbist_done``.
4. Read ``mbist_fail[15:0]``. All zeros is a pass, and each set bit names a
   failing macro port.
5. Drop ``mbist_start``, after which ``mbist_done`` falls.
6. Apply a joint reset and bring the block up as after power-up. The ports stay
   refused until then.

On r22's final netlist, with the kit's behavioural SRAM models and zero-delay
cells, ``mbist_done`` rose 20,391 ``core_clk`` cycles (172.8 us) after
``mbist_start``, with all sixteen fail bits at 0 (``make mbist-sim``, MBIST
PASS). With data bit 21 of packet bank 3 stuck at one, the same run read
``mbist_fail`` 0000000000001000, bit 3 alone (``make mbist-sim-bad``). The
MBIST mode meets setup at every corner in r34 (+0.26624 ns at slow; r31
missed it by 0.065 ns), so MBIST runs at 118 MHz.

The simulation also counts the accesses at the BIST pins of every macro, so
the run fails if a macro is left out, even with clean fail bits. On the final
netlists of r29 (before its ECO), r31, r33 and r34 the run again took 20,391 cycles,
and each port of all fourteen macros was written and read at every one of
its addresses, five times each (``make mbist-sim``). A run with the ring SRAM held
off and its fail bit cleared failed on that macro alone (``make
mbist-sim-skip``).

The pcie controller's part crosses the clocks twice, so the run length depends
on their phase when ``mbist_start`` rises. In the RTL testbench, runs from an
idle block started at sixteen successive cycles took 20,391 cycles twice and
20,392 fourteen times (runs/mutants-survivors.rst). A test program should
therefore wait for ``mbist_done`` rather than count cycles.

Scan
----

Scan has eight chains of ``sg13g2_sdfrbpq_1`` flops, stitched after global
placement by ``flow/scan_stitch.tcl``. No chain changes clock, so no lock-up
latch is needed. The SRAMs are not on the chains, since MBIST covers them, but
their capture registers are. The spare flops are not on any chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flops (r31, r33, r34)
   * - 0
     - core_clk
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,410
   * - 1 to 6
     - core_clk
     - ``scan_in[1]`` to ``[6]``, ``scan_out[1]`` to ``[6]``
     - 1,409 each
   * - 7
     - pcie_clk
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,178

Hold ``test_mode`` high for the whole test and ``mbist_start`` low, and raise
``scan_en`` to shift. In ``test_mode`` each reset pin reaches its flops
directly, past the synchronizers, so both reset pins are held high while the
chains shift. The clock gates are open while ``scan_en`` is high. Both clocks
shift at 25 MHz, and the test pins are timed at half that period.

.. list-table:: Scan results of r22
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan`` on ``6_final.odb``
     - each chain runs from its ``scan_in`` to its ``scan_out`` on one clock,
       10,971 of 10,971 scan flops are on a chain and ``scan_en`` reaches
       every scan enable (by hand with c8a3d51). In the run itself the check
       failed with 7,710 enables reached, because it did not follow a hold
       delay cell on one branch.
   * - ``make scan-sim`` on ``6_final.v``
     - SCAN PASS, every chain shifted whole at 40 ns, 2,920 shifts on each
       clock
   * - ``make scan-sim-bad``, chain 3 broken
     - chain 3 alone fails, 1,408 shifts for 1,409 flops (by hand after
       41dd6ab)

Only the shift is simulated, with zero-delay cells. No capture cycle has been
simulated and no ATPG has been run, so the block comes with no test patterns.

Spare cells
-----------

The block carries 176 spare groups for metal-only fixes after first silicon.
``flow/spares.tcl`` places them FIRM at the floorplan, before global
placement, so the site budget holds them from the start. Each group is one row
of 17 cells:

.. list-table:: One group
   :header-rows: 1

   * - Index
     - Cell
   * - 0 to 3
     - ``sg13g2_tielo``
   * - 4
     - ``sg13g2_tiehi``
   * - 5, 6
     - ``sg13g2_inv_2``
   * - 7
     - ``sg13g2_buf_2``
   * - 8, 9
     - ``sg13g2_nand2_1``
   * - 10
     - ``sg13g2_nor2_1``
   * - 11
     - ``sg13g2_a21oi_1``
   * - 12
     - ``sg13g2_o21ai_1``
   * - 13
     - ``sg13g2_mux2_1``
   * - 14
     - ``sg13g2_xor2_1``
   * - 15, 16
     - ``sg13g2_sdfrbpq_1``

Every input is tied low except the flops' ``RESET_B``, which is tied high, and
a tie cell drives at most seven inputs. An instance is named
``spare_GROUP_INDEX_CELL`` (for example ``spare_120_5_inv_2``) and a tie net
``spare_GROUP_INDEX_tie``. The spare gates and ties are kept from repair, and
the spare flops are not, because the clock tree builder stops on a flop that
repair may not touch.

The groups stand on a grid of 16 columns and 11 rows over the core, at 167.1
by 162.2 um in r22. Each goes to the row piece nearest its grid point that has
room for it and keeps 10 um from the next group in that row, so a group whose
point falls on an SRAM moves to the strip or channel beside it. ``make
check-decap-spares`` on r22's final database counted 2,112 spare cells and 880
spare ties, 2.63% of the 80,362 instances that are not fill, decap or antenna
cells (at least 2%). Every group holds gates and scan flops, every one of the
5,280 spare inputs is driven by a tie alone, and the farthest point of the
core, over the link table at (1,348.90, 1,265.75) um, is 138.37 um from a
spare cell (at most 150 um).

A metal-only fix takes its cells from the groups nearest the logic it changes.
It cuts the tie connections of the spare inputs it uses and routes the spares'
pins to the nets of the fix. Only Metal1 to Metal5 and Via1 to Via4 change,
with the fill on those layers. The cell layers below Metal1, TopMetal1 with
the supply straps, and the pins stay as they are, and no cell is added, moved
or resized. A spare flop's clock pin is tied low like its other inputs, so a
fix that uses one connects it to a nearby clock net in metal and must time its
skew.

No metal-only fix has been run, and the repository holds no script for one.
Such a fix starts from the routed database of the released run,
``5_route.odb`` after the timing ECO and its electrical pass, which ``make
finish gds`` takes through metal fill to ``6_filled.gds``, as was done on a
copy of r22's database for the Metal2 and Metal3 fill (runs/r22-fill.rst).
The timing ECO (``flow/eco.tcl``) and the electrical pass
(``flow/eco_electrical.tcl``) show how a routed database is loaded, changed
and routed again incrementally, but they add and resize cells, which a
metal-only fix must not do. ``make gds`` also draws the Activ and GatPoly fill again
(``scripts/fill_active.py``), and whether it comes out the same as in the
released GDS has not been checked, so the layers below Metal1 of the two GDS
files must be compared before such a release.

Open items
----------

r36, ``make signoff`` from a clean clone of 1784e26 (runs/r36-signoff.rst),
gave SIGNOFF PASS: setup +0.266241 ns at slow and hold +0.02798 ns at fast in
every mode and corner, no pin over a slew, capacitance or fanout limit,
clocks, routing, LVS, the kit's DRC deck, IR (1.2664% on VDD, 1.1643% on VSS),
antenna, the rtl proof and every own script passing. ``signoff/pending`` is
empty. Its figures equal r34's, to which the figures of r34 given above
therefore also apply. ``make release`` on r36's build then gave SIGNOFF PASS
(30 passed), and release 1.0 stands at 1784e26. Its drc ran without the
kit's extra rules, which r36's sign-off run had passed on the same GDS.

Not run, or not yet through a full run:

- The RTL after 1784e26 mends four defects of release 1.0 that lose or
  corrupt data (runs/defects-1.0.rst): configuration records lost by a lone
  core reset after CONFIG_APPLIED, NO_ROOM for pages already returned, a
  credit kept at the first edge of a pcie reset, and port A of the crossing
  SRAMs written during their port B march. Views of release 1.0 carry these
  defects. r39 (runs/r39-eco.rst) signs off the mended RTL's layout: SIGNOFF
  PASS with 28 groups passed (lock 2 of 2 in a run of its own), setup
  +0.17619 ns at slow, hold +0.038559 ns at fast, IR 1.3132% on VDD and
  1.1913% on VSS, every own script passing, views built and passing
  check_views. r39 is r38's build up to its timing ECO with the rest of
  ``make signoff`` run from eb106a5, not one ``make signoff`` from a clean
  clone. ``make release`` on its build gave SIGNOFF PASS (30 passed, record
  17 of 17).
- Seven mutants survived release 1.0's bench, within the bars. The bench
  after 1.0 catches two of them (the MBIST run length and the reader's link
  prefetch). No bench run puts a second beat into a bank write buffer, so
  bank 6's slot 0 gate mutant still survives, and four survivors are argued
  from the RTL or need a macro defect (runs/mutants-survivors.rst).
- Only static IR drop has been analysed.
- No capture cycle of scan has been simulated, no ATPG has been run and no
  metal-only fix has been tried.
- Nothing has been checked at the chip level: the north order against the
  host-interface block's port list, TM2.bR and TopMetal2 density on the chip's
  GDS, the chip's drop down to the taps, and timing with the neighbours.
