# ORFS design configuration for teide_sgw, read by $(FLOW_HOME)/Makefile through flow/flow.mk

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = teide_sgw
export DESIGN_NICKNAME = teide_sgw

export TEIDE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TEIDE_FLOW := $(TEIDE_ROOT)/flow

export VERILOG_FILES = $(FLOW_RTL)
export SDC_FILE = $(TEIDE_ROOT)/constraints/func.sdc
# The flow's copy of func.sdc leaves scan_en free (see there).
export FLOW_SCAN_ENABLE_FREE = 1

# Run
export NUM_CORES = 8
export OR_SEED = 42

# Cells
# sg13g2_buf_1 is kept out of every step (the platform adds its own list).
# The repairs size their buffers on wire estimates that come out a third
# lighter than the extracted wires, so the buf_1 cells that they chose were
# overloaded once routed: in r29 before its ECO, 80 of the 93 pins over the
# capacitance limit at slow were buf_1 outputs (up to 567.5 fF against 300),
# and the worst setup path ran through four of them.
export DONT_USE_CELLS = sg13g2_buf_1

# SRAM macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Corners
# Synthesis maps against the slow corner, where setup is signed off.
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Wire estimates before routing
# The platform's setRC.tcl gives Metal5 0.086 fF/um and Steiner trees 0.173
# fF/um, where r31's slow-corner extraction (the kit's OpenRCX rules times
# 1.12, as sign-off takes them) carries 0.239 on Metal5 and 0.231 per um of
# Steiner tree. On r31's placed and clock-built database a global route
# estimated with the platform's figures put u_tlp_former.upcoming_data[21]
# at +1.217 ns and with the fitted ones at -1.006 ns; routed and extracted
# it was -1.163 ns (a 1.1 mm Metal5 detour round the high crossing SRAM that
# the platform's Metal5 figure made light). The placement, tree and global
# route repairs therefore mended nothing there, and the ECO, which only
# sizes, was left with -1.163 ns. flow/parasitics.tcl holds the fitted
# capacitance per corner (scripts/fit_parasitics.py, make fit-parasitics).
export LAYER_PARASITICS_FILE = $(TEIDE_ROOT)/flow/parasitics.tcl

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474

# Floorplan
# The outline is frozen since RTL freeze (0a87121). Its derivation:
# flow/size_floorplan.tcl sized the core from the synthesized netlist of
# 0a87121 (cells 948,641 um2 without ABC's buffers, macros 1,624,540 um2) at
# a starting utilization of 0.54 and a width over height of 1.5, on the site
# grid, with the margins below: core 2,673.60 x 1,784.16 um (utilization
# 0.5394), die 2,692.80 x 1,806.84 um = 4,865,459 um2 (the limit is
# 4,865,500). A later netlist change no longer moves it; make
# floorplan-size still prints what the netlist would ask for, and
# check_floorplan holds the figures below.
export FLOORPLAN_START_UTILIZATION = 0.54
export FLOORPLAN_ASPECT_RATIO = 1.5
export FLOORPLAN_CORE_MARGIN = 9.6 11.34
export DIE_AREA = 0 0 2692.80 1806.84
export CORE_AREA = 9.60 11.34 2683.20 1795.50
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(TEIDE_FLOW)/macro_place.tcl
export IO_CONSTRAINTS = $(TEIDE_FLOW)/place_pins.tcl
export TEIDE_PIN_ORDER = $(TEIDE_FLOW)/pin_order.txt
export POST_FLOORPLAN_TCL = $(TEIDE_FLOW)/scan_replace.tcl
export TAPCELL_TCL = $(TEIDE_FLOW)/rows.tcl
# Share of a bank channel's sites that the global placer may fill (rows.tcl)
export TEIDE_BANK_CHANNEL_DENSITY = 75
export PDN_TCL = $(TEIDE_FLOW)/pdn.tcl
export MAKE_TRACKS = $(TEIDE_FLOW)/make_tracks.tcl

# Placement
export PLACE_DENSITY = 0.60
# Timing-driven global placement: on the placement of r14 (same netlist and
# floorplan, 4 threads) it took detailed placement from -0.835 / -0.750 ns
# (TNS -335.84) to -0.040 / +0.411 ns (TNS -0.35), with the scan pins that
# scan_replace leaves open until the chains are stitched (r19).
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TEIDE_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TEIDE_FLOW)/place_repair.tcl
# Capture flops that legalization moved away from their pins go back
export POST_DETAIL_PLACE_TCL = $(TEIDE_FLOW)/capture_keep.tcl
export TEIDE_CAPTURE_KEEP = 30
# Setup is repaired to 0.2 ns at every step. On r22 the global route's
# estimates read the endpoints that sign-off finds within 0.2 ns of failing
# up to 0.19 ns better in nine cases of ten, and the ECO lost 0.17 to
# 0.21 ns on its worst path between its estimates for the nets it changed
# and the extraction after its route (runs/r22-correlation.rst).
export SETUP_SLACK_MARGIN = 0.2
# Hold is repaired at both corners with some margin, since the extracted
# parasitics at sign-off read a little worse than the flow's estimates.
export HOLD_SLACK_MARGIN = 0.08
export TNS_END_PERCENT = 100

# Clock tree
# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters stay at
# 8 sinks. The tree is built without repair, and cts_repair.tcl reads the SDC
# again once the tree exists, since the port budgets count from the mean
# clock arrival.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TEIDE_FLOW)/cts_repair.tcl
export TEIDE_SDC = $(TEIDE_ROOT)/constraints/func.sdc
# Slew target of the register clock pins at the slow corner, which the tree
# step reports against (ns). Sign-off's limit is 150 ps at typ; on r22's
# extracted clock pins the slow corner read 1.17 to 1.31 times the typical
# slew, so 0.150 at slow stands for 115 to 128 ps at typ.
export TEIDE_CLOCK_SLEW = 0.150

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# A trial's global routing goes on with overflow left, so that it always
# reaches the end; its congestion report is read before its results are used.
# In a sign-off build (make signoff sets TEIDE_SIGNOFF_BUILD=1) the last
# incremental route of flow/global_route.tcl goes without -allow_congestion,
# so that overflow left at the end of the step stops the build.
export TEIDE_SIGNOFF_BUILD ?= 0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# Antenna diodes at global route (flow/antenna_grt.tcl). A gate whose
# cumulative ratio on the global route reaches this with no diffusion counted
# gets a diode beside it. The limit is 20% under the rule's 200, and on r22's
# global route it takes 36 of the 44 gates that broke the rule after routing
# (runs/r28-antenna-grt.rst).
export TEIDE_ANTENNA_GRT_RATIO = 160
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Global routing is the project's own step (flow/global_route.tcl, make grt),
# without the flow's incremental routes, which stop on the overflow left.
# Detailed routing is bounded so that a run reaches the GDS and sign-off in a
# working day: eleven router iterations (0 to 10) and one antenna round, which
# reruns the router. In r10, over a global route with 1,579 overflow left, the
# first iteration alone took 23 minutes and four left 5,807 violations; with
# the state table facing the checker (r13 trial) the placement's global route
# had 21 overflow left instead of 815. What is left stands in the DRC and
# antenna reports.
# A sign-off build takes the router's own bound of 64 iterations, which it
# leaves early once no violation is left, and flow/route_gate.tcl stops the
# build on any violation left after the antenna round.
ifeq ($(TEIDE_SIGNOFF_BUILD),1)
export DETAILED_ROUTE_END_ITERATION = 64
else
export DETAILED_ROUTE_END_ITERATION = 10
endif
# Antenna rounds after detailed routing: each runs only while a net breaks
# the rule. In r29 the one round put in 57 diodes and left 2 nets (13 min).
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL = $(TEIDE_FLOW)/route_gate.tcl
# Decap goes in before detailed routing (flow/decap.tcl), in about seven
# free sites of ten, so that the antenna round finds room for its diodes.
# Decap put in by the fill step after routing meets the routed Metal1; in
# every free site before routing it left no room for diodes (r14, DPL-0036).
# The fill step closes what is left with fill alone. Detailed routing runs on
# fourteen threads (ROUTE_CORES in flow/flow.mk), the other stages on eight.
export PRE_DETAIL_ROUTE_TCL = $(TEIDE_FLOW)/decap.tcl
# The ECO takes decap out within this many um of each cell it adds or resizes
export TEIDE_ECO_DECAP_CLEAR = 10
# A cell that the ECO resizes and the legalizer then moves farther than this
# (um) goes back to its old size and place. 30 um of routed wire is about
# 7 fF at slow.
export TEIDE_ECO_MOVE_LIMIT = 30
# Hold margin of the ECO, which times on sign-off's parasitics. It covers the
# nets that the ECO routes again: r25's ECO repaired hold to 0.080 ns and
# read 0.075 ns after its route.
export TEIDE_ECO_HOLD_MARGIN = 0.02
# Passes of the electrical pass after the ECO (flow/eco_electrical.tcl):
# each sizes or buffers the pins over a limit on the last extraction,
# routes what changed and extracts again; it stops early once none is left.
# The clock and antenna items below take a pass, and the hold that their
# change moves may take another.
export TEIDE_ELECTRICAL_PASSES = 3
# Each endpoint under TEIDE_ECO_HOLD_MARGIN at a pass's start whose driver
# the pass's hold repair leaves in place gets this delay cell ahead of it
# (eco_electrical.tcl, hold_delay_cells), if its setup slack at every corner
# is at least TEIDE_HOLD_DELAY_SETUP ns. r41 ended its three passes with two
# such misses.
export TEIDE_HOLD_DELAY_CELL = sg13g2_dlygate4sd1_1
export TEIDE_HOLD_DELAY_SETUP = 1.0
# Clock gates whose output slew at the slow corner is over this (ns) get a
# clock buffer beside them in the electrical pass (eco_nets.tcl,
# clock_gate_buffers). On r38's routed database four gates stood at 1.46 to
# 2.02 ns and every other at 0.21 ns or less.
export TEIDE_CLOCK_GATE_SLEW = 0.4
# Gates whose cumulative antenna ratio on the routed wires reaches this
# fraction of the ratio required on that layer get a diode beside them in the
# electrical pass (eco_nets.tcl, near_limit_antenna_gates). check_antennas
# leaves out the gate's own Metal1, which the kit's deck counts: r38's one
# strict-deck marker read 200.07 there and 199.38 in check_antennas.
export TEIDE_ANTENNA_ROUTED_FRACTION = 0.95
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1

# Extraction
# OpenRCX rules of the kit, the file that sign-off extracts with. The
# platform sets RCX_RULES after this file is read, hence the override.
override export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Finishing
# Metal fill of Metal1, Metal4, Metal5 and TopMetal1, written into the database
# before the GDS (Metal2 and Metal3 are filled in the GDS, scripts/fill.mk)
export USE_FILL = 1
export SKIP_REPORT_METRICS = 1
