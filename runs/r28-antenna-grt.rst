r28: antenna diodes at global route
===================================

r22 came out of routing with 36 nets that break the antenna rules in
sign-off's check and 417 markers in the strict check
(scripts/check_antenna_strict.py on 6_filled.gds). We traced those markers
back to r22's databases, found why the gates have no diffusion below the long
metal, and moved the protection to the global route step. The trials ran
``make grt`` on a copy of r22's 4_cts.odb at 4 threads. Nothing after global
routing has been judged yet.

What the strict check found
---------------------------

The 417 markers are 91 gate shapes. A gate that reaches the ratio of 200 on
one layer is marked again on every layer above it, since the sums are
cumulative, so Metal4 to TopMetal2 repeat the same 91 shapes (Metal3 has 51 of
them, Metal2 two). The shapes belong to 44 gates on 38 nets: 43 inputs of
standard cells and one SRAM input, u_link_sram A_DIN[29] on net32013. That
pin's LEF gives ANTENNAGATEAREA 0.20085 um2, which matches the drawn gate, and
OpenROAD reads the same Metal3 ratio there as the strict deck (400.36). 36 of
the 38 nets are sign-off's 36 nets. The other two are borderline::

   _038094_          _117790_/A1   strict 202.6   check_antennas 199.13
   channel_net_458   _134620_/A1   strict 200.4   check_antennas 196.95

Every one of the 44 gates sits at the end of a long run, on Metal3 for 25
gates, Metal4 for 18 and Metal2 for one, 118 to 945 um on the gate's own part
of the net. The cumulative ratio first reaches 200 on Metal3 for 24 gates, on
Metal4 for 19 and on Metal2 for one. The 15 channel buffers among them all
break on Metal4, where their nets run 240 to 560 um down the bank channels. We
traced each net layer by layer on 6_final.odb. In every case the driver joins
the gate's part of the net only through Metal4 (16 gates) or Metal5 (28), and
the causes fall in three groups.

.. list-table::
   :header-rows: 1

   * - Cause
     - Gates
     - Nets
   * - No diode on the net. The router kept the net's global route, but put
       the layer change next to the driver and left the long run on the gate.
     - 30
     - 24
   * - Diodes on the net, placed by the router's antenna round beside other
       sinks 548 to 1,284 um away. The round routed the net again from a new
       global route, and the diodes now join the gate only through Metal4 or
       Metal5.
     - 12
     - 12
   * - Diodes 26 to 67 um from the gate, joined only through Metal4 or
       Metal5. These nets passed after the antenna round and failed after the
       ECO routed them again.
     - 2
     - 2

On r22's global route only 8 of the 44 gates broke the LEF rules. Another 26
had a ratio of 200 or more with no diffusion counted, but passed because the
global route joined their driver below the long run, and 10 had a lower
ratio. The router's round then worked from the violations of its first pass
(368, with 755 diodes), and its reroute made new ones. Where the net kept its
global route, the routed ratio at these gates was a median 1.24 times the
global route's and at most 3.05 times (channel_buffer_172/A).

The change
----------

flow/antenna_grt.tcl runs in the global route step after the repair at
global-route parasitics. It reads each gate's cumulative ratio from
check_antennas on the global route and puts an sg13g2_antennanp beside every
gate whose ratio on any metal layer reaches TEIDE_ANTENNA_GRT_RATIO (160)
with no diffusion counted. The diode starts at the gate's left edge, or in the
row facing an SRAM pin, and is legalized while every other cell is held.
Gates on clock nets are left out so that the tree keeps its routes. The nets
are routed again incrementally, and ``repair_antennas -diode_only`` with
MAX_REPAIR_ANTENNAS_ITER_GRT (5) takes what the LEF rules still find. Setup
and hold are then repaired once more, since the rerouted nets change their
delays.

The limit of 160 is 20% under the rule. On r22's global route it takes 36 of
the 44 failing gates, 29 of the 30 in the first group (a limit of 200 would
take 34). The eight it misses are five gates of the second group, both of the
third, whose long runs came from later reroutes, and _210309_/B (74 on the
global route, 202 routed). ``repair_antennas -ratio_margin`` cannot give this
margin. It found 402 nets on r22's global route both at a margin of 0 and of
50%, because this OpenROAD applies the margin to partial ratios only and the
platform's metal rules are all cumulative. Jumpers are left out, since they
only change the guides and the router does not keep to them.

The step reads check_antennas' report line by line and stops (FLW-0924) on a
line of any other form or a report without gates. A garbled and an empty
report were both rejected in a trial.

Results at global route
-----------------------

The trial ran with the step's messages numbered FLW-0991 to FLW-0995. They are FLW-0923 to FLW-0927 since, because the routing gate of the flow took 0993 to 0995.

r28a put the diodes in after the repair and ended there. The rerouted nets
took hold from -0.003 to -0.131 ns (6 endpoints) and core_clk setup from
-0.138 to -0.285 ns. r28b added the second repair and stopped at its start
with EST-0104 (inconsistent parasitics state), because the diodes went in
after parasitics had been estimated. r28c, the flow as committed, puts the
diodes in before the next estimate::

   [INFO FLW-0993] Antenna diodes: 402 nets break the LEF rules on the global route, and 4094 of 180040 gates reach a cumulative ratio of 160 with no diffusion counted (12 on clock nets left out).
   [INFO FLW-0995] Antenna diodes: 4082 placed, 2152 within 5 um of their gate, the farthest 36.9 um away.
   repair_antennas     31  10  5  3  2 violations, 45  19  8  3  5 diodes
   [INFO FLW-0952] after repair and antenna diodes at global route: core_clk worst setup slack -0.285 ns, u_e2e_checker.older_q[3]$_DFFE_PN0N_/Q to u_config_unit.cu_word[22]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 11 hold buffers.
   [INFO FLW-0952] after repair at global route: core_clk worst setup slack -0.006 ns, u_frame_parser.st_first$_DFF_PN0_/Q to u_release_scoreboard.stream[11].frames_q[4]$_DFF_PN0_/D
   [INFO FLW-0952] after repair at global route: pcie_clk worst setup slack 0.072 ns, pw_ready to u_tlp_former.pw_data_q[26]$_DFFE_PN0P_/D
   [INFO ANT-0002] Found 1 net violations.

.. list-table::
   :header-rows: 1

   * - Global route step
     - r22
     - r28c
   * - Overflow after the repair
     - 30
     - 31
   * - Wire length (um)
     - 6,976,591
     - 7,016,594
   * - Antenna nets by check_antennas
     - 402 (490 pins)
     - 1 (1 pin)
   * - Diodes
     - 0
     - 4,162 (4,082 by the ratio, 80 by repair_antennas)
   * - r22's 44 failing gates with a diode beside them
     - 0
     - 36
   * - Setup after the repair, core / pcie (ns)
     - -0.138 / -0.214
     - -0.006 / +0.072
   * - Hold after the repair (ns)
     - -0.003
     - +0.080
   * - Step time
     - 24 min, 8 threads
     - 38 min, 4 threads

Up to the antenna step r28c repeats r22's log figure for figure. The net left
is net36778 at hold34726/A (208.46 on Metal4), which the second repair made
and which is left to the router's antenna round. Half of the diodes stand
within 5 um of their gate. The 460 beside channel buffers stand a median 14 um
away and the 163 beside SRAM pins 10 um, because the rows there are full.

Not run
-------

Detailed routing, the ECO, fill, the GDS, the strict check and sign-off have
not been run on r28c. So the router's violations, whether its antenna round
still raises them, and the strict markers are not known yet. A detailed route
of r28c's 5_1_grt.odb was started afterwards at 4 threads and is not recorded
here. The ECO (flow/eco.tcl) routes again without an antenna repair, which is
how the two nets of the third group failed, and this change does not touch
it.

The ratio on the global route is only a forecast. Gates that the second
repair creates are held to the LEF rules alone. A diode that stands tens of
microns from its gate can again be joined only through a higher metal, as at
hold34370 in r22 (26 um, joined through Metal4). The 4,162 diodes add
22,655 um2 of cells, many of them at the crowded channel mouths where r22's
router violations were.
