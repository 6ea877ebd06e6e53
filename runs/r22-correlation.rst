r22: the flow's timing against sign-off
=======================================

Teide-SGW's layout flow repairs setup and hold on its own view of the
parasitics twice: at global route on estimates (flow/global_route.tcl) and
in the ECO after detailed routing on an OpenRCX extraction (flow/eco.tcl).
After r22's ECO the flow read -0.535 ns of setup at the slow corner, and
sign-off read -1.292 ns on the same path (u_xing_hi.a_cmp_bit_q to
u_xing_hi.a_fail_q), so the ECO stopped repairing 0.76 ns too early. We timed
r22's databases again to find the difference.

Cause
-----

Sign-off extracts once, with one nominal model, and makes its corners from
that extraction through the SPEF's capacitance unit: 1.12 pF at the slow
corner, 0.88 pF at the fast one and 1 pF at typical, with the resistance as
extracted. The flow read the nominal SPEF at both of its corners, so every
wire at the slow corner was 12% lighter than at sign-off. On the worst path
this is worth 0.76 ns rather than a few percent, because two of its gates
are overloaded (an a221oi_1 driving 185 fF at a slew of 3.6 ns and a
nand2b_1 driving 271 fF at 1.7 ns), where delay grows faster than load.

The two other differences that we suspected made none:

- The platform's rcx_patterns.rules is a link to IHP_rcx_patterns.rules,
  the same file, byte for byte, as the kit's
  libs.tech/librelane/openrcx/IHP_rcx_patterns.rules that sign-off reads.
- Cut resistances. The kit's technology LEF (sg13g2_tech.lef of
  sg13g2_stdcell, the RESISTANCE of each cut layer) gives Cont 22 ohm,
  Via1 to Via4 20 ohm, TopVia1 4 ohm and TopVia2 2.2 ohm. The platform's
  setRC.tcl sets a tenth of that (2.0E-3 kohm on Via1 to Via4), and the
  value is stored in the database: r22's 6_final.odb holds 2.0, 0.4 and
  0.22 ohm. Sign-off sets the kit's values before it extracts. Still, the
  SPEF of 6_final.odb came out the same byte for byte with either set
  (apart from its date), so OpenRCX does not use the layer's cut
  resistance with these rules.

Once the flow read the same SPEF as sign-off at each corner, every figure
agreed to within 0.1 ps, so derates, clock uncertainty, port slews and
driving cells, pin capacitance and the typical Liberty (the same files in
both) leave nothing to find.

Fix
---

``flow/extract_spef.tcl`` takes EXTRACT_ODB and EXTRACT_SPEF_STEM, sets the
kit's cut resistances, extracts with RCX_RULES and writes STEM.typ.spef
(nominal), STEM.slow.spef (``*C_UNIT 1.12 PF``) and STEM.fast.spef
(``*C_UNIT 0.88 PF``), the corners exactly as sign-off makes them. On r22's
6_final.odb the three files differ from sign-off's only in the date line.
RCX_RULES now names the kit's rules file in flow/config.mk, with
``override``, since the platform's config.mk sets it after the design's.

``flow/eco.tcl`` reads the slow SPEF at its slow corner and the fast SPEF at
its fast corner (``read_spef -corner``, which in this OpenROAD names the
scene; it has no ``-scene`` option), and now reads the SDC after the SPEFs.
The SDC's port budgets count from the mean clock arrival, and the register
that stands for it was picked without parasitics when the SDC came first.
On 5_3_fillcell.odb that left the fast corner's worst setup (a port path,
pw_ready) 26 ps over the single-corner figure; read after, 8 ps over. The
rest is the pick across two corners in one session.

``make timing-report`` (flow/timing_report.tcl) times a database as sign-off
does: an extraction by flow/extract_spef.tcl, then one openroad session for
each mode (constraints/func.sdc, shift.sdc, mbist.sdc) at each corner (slow,
typ and fast Liberty of the platform and the SRAMs), flat, macros by their
Liberty, clocks propagated, SPEF read before and again after the SDC, and
``scan_en`` held as sign-off holds it. It writes the worst setup and hold
slack of each, with start and end point, to build/flow/timing/timing.tsv.
TIMING_ODB picks the database (default 6_final.odb) and TIMING_SPEF_STEM an
existing extraction. It stops with an error on a missing database or SPEF,
on a net with two or more pins that the SPEF leaves unannotated, on an
SDC error and on a mode without setup or hold paths.

Results
-------

r22's 6_final.odb, slack in ns. Before: the extraction of 1750970 (platform
rules, the database's cut resistances, one SPEF at every corner), timed by
``make timing-report``. After: this change. Sign-off: r22's report.json.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Setup sign-off
     - Hold before
     - Hold after
     - Hold sign-off
   * - func
     - slow
     - -0.535
     - -1.292
     - -1.292
     - 0.221
     - 0.270
     - 0.270
   * - func
     - typ
     - 1.792
     - 1.792
     - 1.792
     - 0.156
     - 0.156
     - 0.156
   * - func
     - fast
     - 2.730
     - 2.808
     - 2.808
     - 0.080
     - 0.074
     - 0.074
   * - shift
     - slow
     - 5.373
     - 5.203
     - 5.203
     - 0.221
     - 0.270
     - 0.270
   * - shift
     - typ
     - 6.379
     - 6.379
     - 6.379
     - 0.156
     - 0.156
     - 0.156
   * - shift
     - fast
     - 6.944
     - 7.007
     - 7.007
     - 0.080
     - 0.074
     - 0.074
   * - mbist
     - slow
     - -0.535
     - -1.292
     - -1.292
     - 0.221
     - 0.270
     - 0.270
   * - mbist
     - typ
     - 1.792
     - 1.792
     - 1.792
     - 0.156
     - 0.156
     - 0.156
   * - mbist
     - fast
     - 2.730
     - 2.808
     - 2.808
     - 0.080
     - 0.074
     - 0.074

The largest difference after the change is 0.05 ps (func slow setup,
-1.2918 against -1.291752). Before it, setup at the slow corner read
0.757 ns better than sign-off and hold at the fast corner 6 ps better, the
direction that hides misses. The typical corner was right all along.

The ECO on r22's routed database
--------------------------------

``make eco`` on a copy of r22's 5_3_fillcell.odb (4 threads, with the
0.2 ns setup margin below, whole run in 2 h 11 min) now starts from::

   [INFO FLW-0981] before the ECO: slow setup worst -2.826 ns, 76 endpoints failing, total -20.198 ns, u_xing_hi.a_cmp_bit_q$_DFF_PN0_/Q to u_xing_hi.a_fail_q$_DFFE_PN0P_/D
   [INFO FLW-0981] before the ECO: fast setup worst 2.815 ns, 0 endpoints failing, total 0.000 ns, pw_ready to _214871_/D
   [INFO FLW-0981] before the ECO: fast hold worst -0.024 ns, 2 endpoints failing, total -0.026 ns, u_packet_buffer.bank[3].slot0_data[0]$_DFF_PN0_/Q to u_packet_buffer.bank[3].u_bank.u_macro/A_DIN[0]
   [INFO FLW-0987] before the ECO: 144 slew and 30 capacitance violations

r22's own ECO had read -1.898 ns with 9 endpoints failing. ``make
timing-report`` on the same database and SPEFs gave -2.825 ns of setup at
slow, -0.024 ns of hold at fast and 2.807 ns of setup at fast. Sizing then
took the slow corner to -1.099 ns on estimates for the nets it changed
(read in a run with ``ECO_SKIP_ROUTE=1``, whose repair was the same), as it
did with no margin, but it worked on 500 endpoints instead of 92 and
resized 114 cells instead of 66. After the route and a fresh extraction::

   [INFO FLW-0980] ECO: 144 cells added (88 sg13g2_dlygate4sd3_1, 55 sg13g2_buf_1, 1 sg13g2_buf_2), 2142 removed, 114 resized, 0 moved, 504 pins reconnected; 639 nets to route again.
   [INFO FLW-0984] ECO route: 36 violations left.
   [INFO FLW-0981] after the ECO: slow setup worst -1.306 ns, 189 endpoints failing, total -29.724 ns, u_xing_hi.a_cmp_bit_q$_DFF_PN0_/Q to u_xing_hi.a_fail_q$_DFFE_PN0P_/D
   [INFO FLW-0981] after the ECO: fast hold worst 0.080 ns, 0 endpoints failing, total 0.000 ns, u_packet_buffer.bank[3].slot1_addr[8]$_DFF_PN0_/Q to u_packet_buffer.bank[3].u_bank.u_macro/A_ADDR[8]
   [INFO FLW-0987] after the ECO: 94 slew and 23 capacitance violations

A single-corner timing of the written 5_route.odb on its slow SPEF also
read -1.306 ns. The worst path came up 1.52 ns, and lost 0.21 ns between
the repair's estimates and the extraction. The count of failing endpoints,
however, went from 76 to 189 (r22's sign-off: 67). 168 of them passed
before the ECO, and all start at one of two flops: 130 at
u_release_scoreboard.grant_stream[1] (up to 0.42 ns lost) and 38 at
u_core_mbist.bist_bit_q, whose paths to bank 0's A_BIST_DIN lost 1.19 ns.
On both paths the design repair's fanout buffers are sg13g2_buf_1 cells
(fanout36756, fanout36763) that drive 192 and 137 fF after routing at
slews of 1.2 and 0.9 ns, and the bist_bit_q path also gained two hold delay
cells (1.41 ns at slow). The design repair was the same with no margin
(55 buffers in both runs), so the margin did not bring these buffers in.
The ECO's repair, not the extraction, is where to look next.

Setup margin
------------

With the extraction fixed, the ECO repairs against sign-off's own figure.
What the flow still cannot see is what happens between its estimates and
the routed layout. We timed r22's 5_1_grt.odb on the global route's
estimates (``estimate_parasitics -global_routing`` after setRC.tcl, func
mode as sign-off reads it, slow corner; worst -0.235 ns) and compared each
endpoint with sign-off's slack on 6_final.odb:

.. list-table::
   :header-rows: 1

   * - Endpoints by sign-off slack
     - Count
     - Global route better by, median (ns)
     - 9 in 10 within (ns)
     - Largest (ns)
   * - failing
     - 67
     - 0.170
     - 0.752
     - 1.421
   * - under 0.2 ns
     - 485
     - 0.024
     - 0.193
     - 1.421
   * - under 0.5 ns
     - 1,416
     - -0.035
     - 0.120
     - 1.522

We set SETUP_SLACK_MARGIN to 0.2 ns. It covers nine in ten of the
endpoints that end within 0.2 ns of failing, and what the ECO loses on its
worst path between the estimates of its repair and the extraction after
its route: 0.17 ns in r22 (-0.362 to -0.535 ns on the nominal SPEF,
runs/r24-eco-design.rst) and 0.21 ns in the run above. The margin applies
to every repair_timing of the flow (placement, the tree, global route and
the ECO), so these steps will take longer. The tail above
0.2 ns is not a margin's to cover. The compare paths of both crossing SRAMs
lead it: at global route the a221oi_1 and nand2b_1 above drove 105 and
177 fF, after routing 185 and 271 fF at the slow corner, and the
a221oi_1's slew went from 2.10 ns, within Liberty's 2.507 ns, to 3.61 ns.
That is for the design repair and the placement of the compare flops
(runs/r23-mouth-compare.rst). HOLD_SLACK_MARGIN stays at 0.08 ns: the ECO
now repairs fast-corner hold on the fast SPEF, which sign-off read 6 ps
worse than the nominal one, and no figure here asks for more.

The final report
----------------

ORFS's final report (final_report.tcl) extracts with RCX_RULES, which is now
the kit's file, and reads the one SPEF at both corners. With
SKIP_REPORT_METRICS = 1 it reports no timing, so its corners don't matter.
The database's cut resistances it extracts with make no difference to the
SPEF (see above). Its 6_final.spef is nominal, and flow/views.tcl reads it
at every corner until the views take their SPEFs from
flow/extract_spef.tcl.

Commands
--------

From the project root, on copies of r22's 6_final.odb, 5_3_fillcell.odb,
5_1_grt.odb and their SDC files in build/flow/results, at 4 threads under
``nice``::

   make timing-report NUM_CORES=4
   make timing-report NUM_CORES=4 TIMING_DIR=$PWD/build/flow/timing_before \
     TIMING_SPEF_STEM=$PWD/build/flow/timing_before/6_final
   make timing-report NUM_CORES=4 TIMING_ODB=5_3_fillcell.odb \
     TIMING_DIR=$PWD/build/flow/timing_fillcell \
     TIMING_SPEF_STEM=$PWD/build/flow/results/ihp-sg13g2/teide_sgw/base/5_4_eco_before
   make eco ROUTE_CORES=4 NUM_CORES=4 ECO_SKIP_ROUTE=1
   make eco ROUTE_CORES=4 NUM_CORES=4

For the before column, 1750970's extract_spef.tcl was run on 6_final.odb
and its one SPEF linked as 6_final.slow.spef, typ and fast. The comparison
of endpoints ran in scripts outside the repository (find_timing_paths on
every setup endpoint under 2 ns).

The report was seen to fail on two bad inputs. A missing SPEF::

   Error: timing_report.tcl, 12 timing_report: cannot read .../timing/missing.slow.spef

and the SPEF of 5_3_fillcell.odb on 6_final.odb, after 424 warnings from
read_spef::

   Error: timing_report.tcl, 67 timing_report: 194 nets without parasitics in .../5_3_fillcell.slow.spef, for example net36837 net36830 net36822 net36816 net36809

Not run
-------

Sign-off itself was not run; its figures are r22's. No full layout run has
used the new extraction or the 0.2 ns setup margin, so what they cost in
cells and run time over a whole flow is not known, and the ECO's run above
is the only one with both. An earlier whole ECO run (no margin, SDC before
the SPEFs) stopped after its detailed route with a Tcl parse error, because
eco.tcl was edited while it ran and openroad reads its script as it goes.
Its figures up to the route are those quoted for the margin of 0 ns. The
ECO's new misses (fanout buffers and hold cells on two nets) were not
repaired or traced further. The estimate's optimism on long nets
(setRC.tcl against OpenRCX) was measured through slack only, not net by
net. make timing-report was not run on the ECO's 5_route.odb, only its
func mode at the slow corner.
